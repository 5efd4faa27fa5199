# derivative at 8 paths: the ECO revision (both changes) with the paths per
# connection set by the derivative's one setting, PSE_PATHS in the design
# files, from synthesis in levels and build folders of its own
P8 := $(BUILD)/p8
P8_FIRST := $(BUILD)/p8_first
p8_json = $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/$1.json"))$2)')
P8_PATHS := $(call p8_json,pse_slice_p8,["defines"]["PSE_PATHS"])
$(if $(filter $(P8_PATHS),$(call p8_json,pse_top_p8,["defines"]["PSE_PATHS"])),,\
	$(error the derivative's design files set different paths per connection))
P8_DEFINES := PSE_PATHS=$(P8_PATHS)

# the RTL: frozen, the ECO patches, then the derivative's own; the first
# copy has only the setting of the paths, as the bench's first run at 8
# paths had it
P8_SETTING_PATCH := derivative/p8/paths.patch
P8_PATCHES := $(ECO_PATCHES_both) $(P8_SETTING_PATCH) derivative/p8/cong_level.patch
$(eval $(call patched_rtl,$(P8),$(P8_PATCHES)))
$(eval $(call patched_rtl,$(P8_FIRST),$(ECO_PATCHES_both) $(P8_SETTING_PATCH)))

# the bench: the locked bench with the ECO revision's patch, then the
# derivative's
P8_BENCH_PATCHES := eco/tb.patch derivative/p8/tb.patch
$(P8)/tb.done: $(ECO_BENCH_FILES) $(P8_BENCH_PATCHES)
	rm -rf $(P8)/tb
	mkdir -p $(P8)/tb
	cp $(ECO_BENCH_FILES) $(P8)/tb/
	for patch in $(P8_BENCH_PATCHES); do patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(P8) < $$patch; done
	touch $@

# the twelve bench runs in the simulator that sign-off uses, on the RTL of
# P8_BENCH (the derivative's, or p8_first for the ECO patches alone)
P8_BENCH ?= p8
P8_BENCH_DIR := $(BUILD)/$(P8_BENCH)
P8_BENCH_BUILD := $(BUILD)/p8_bench/$(P8_BENCH)
P8_BENCH_ORDER := pse_tb_types pse_random pse_connection pse_lane_source pse_decision_sink pse_axi_master pse_model pse_tb

$(P8_BENCH_BUILD)/Vpse_tb: $(P8_BENCH_DIR)/rtl.done $(P8)/tb.done
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -D$(P8_DEFINES) --top-module pse_tb -Mdir $(@D) $(SIM_MODELS) \
	$(sort $(wildcard $(P8_BENCH_DIR)/rtl/*.sv)) $(foreach file,$(P8_BENCH_ORDER),$(P8)/tb/$(file).sv) \
	> $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; exit 1; }

p8-bench: $(P8_BENCH_BUILD)/Vpse_tb
	@failed=""; \
	for run in $(SIM_RUNS); do \
	    $< +test=$$run +seed=$(SEED) +period_ns=$(SIM_PERIOD) > $(P8_BENCH_BUILD)/$$run.log 2>&1; \
	    if $(call sim_judge,$(P8_BENCH_BUILD)/$$run.log); then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
	    printf '%-14s %-5s %s\n' $$run $$verdict "$$(grep -h '^FIGURE' $(P8_BENCH_BUILD)/$$run.log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL p8-bench on $(P8_BENCH):$$failed"; exit 1; fi; \
	echo "PASS p8-bench on $(P8_BENCH): twelve runs"

.PHONY: p8-bench

p8_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$1.json"))["files"]))')

# slice
LEVELS += pse_slice_p8
pse_slice_p8_SHORT := slice-p8
pse_slice_p8_DESIGN := pse_slice
pse_slice_p8_FLOW := pse_slice
pse_slice_p8_ENV := PSE_DERIVATIVE=p8 RTL_DEFINES=$(P8_DEFINES)
pse_slice_p8_RTL := $(call p8_files,pse_slice_p8)
pse_slice_p8_MACROS := $(pse_slice_MACROS)
pse_slice_p8_PARAMETERS :=
pse_slice_p8_SYNTH_FLAVORS := L
pse_slice_p8_SYNTH_SDC := $(pse_slice_SYNTH_SDC)
pse_slice_p8_SDC := $(pse_slice_SDC)
pse_slice_p8_STAGES := $(pse_slice_STAGES)
$(foreach stage,$(pse_slice_p8_STAGES),$(eval pse_slice_p8_$(stage)_INPUTS := flow/pse_slice/derivative_p8.tcl))
pse_slice_p8_EQUIV_RTL := $(pse_slice_p8_RTL)
pse_slice_p8_EQUIV_LIBS := $(pse_slice_EQUIV_LIBS)
pse_slice_p8_EQUIV_DEFINES := $(P8_DEFINES)

$(pse_slice_p8_RTL): $(P8)/rtl.done ;
$(BUILD)/pse_slice_p8/views/pse_slice.lef $(BUILD)/pse_slice_p8/views/pse_slice_scan.txt: $(BUILD)/pse_slice_p8/final.odb ;

slice-p8-early: $(BUILD)/pse_slice_p8/place.odb
	$(SIGNOFF) run signoff/pse_slice_p8.toml --early $(BUILD)/pse_slice_p8/place.def

slice-p8-check: $(BUILD)/pse_slice_p8/place.odb
	DEF_FILE=$(BUILD)/pse_slice_p8/place.def $(pse_slice_p8_ENV) $(OPENROAD) -exit -no_splash flow/checks/pse_slice_targets.tcl

# top, with the derivative's slice views
LEVELS += pse_top_p8
pse_top_p8_SHORT := top-p8
pse_top_p8_DESIGN := pse_top
pse_top_p8_FLOW := pse_top
pse_top_p8_ENV := $(pse_slice_p8_ENV)
pse_top_p8_RTL := $(filter-out $(filter-out %/pse_slice.sv %/pse_clock_gate.sv,$(pse_slice_p8_RTL)),\
	$(call p8_files,pse_top_p8))
pse_top_p8_BLACKBOXES := $(pse_top_BLACKBOXES)
pse_top_p8_MACROS := $(pse_top_MACROS)
pse_top_p8_PARAMETERS :=
pse_top_p8_SYNTH_FLAVORS := L
pse_top_p8_SYNTH_SDC := $(pse_top_SYNTH_SDC)
pse_top_p8_SDC := $(pse_top_SDC)
pse_top_p8_STAGES := $(pse_top_STAGES)
pse_top_p8_EQUIV_RTL := $(pse_top_p8_RTL)
pse_top_p8_EQUIV_BOXES := $(pse_top_EQUIV_BOXES)
pse_top_p8_EQUIV_LIBS := $(pse_top_EQUIV_LIBS)
pse_top_p8_EQUIV_DEFINES := $(P8_DEFINES)

P8_SLICE_VIEWS := $(BUILD)/pse_slice_p8/views
P8_SLICE_GDS := $(BUILD)/pse_slice_p8/final.gds
$(BUILD)/pse_top_p8/%.odb $(BUILD)/pse_top_p8/views/%.lib: export SLICE_VIEWS := $(P8_SLICE_VIEWS)
$(BUILD)/pse_top_p8/%.odb $(BUILD)/pse_top_p8/views/%.lib: export SLICE_GDS := $(P8_SLICE_GDS)
$(foreach stage,$(pse_top_p8_STAGES),$(eval pse_top_p8_$(stage)_INPUTS := flow/pse_top/derivative_p8.tcl \
	$(P8_SLICE_VIEWS)/pse_slice.lef $(foreach corner,slow fast,$(P8_SLICE_VIEWS)/pse_slice_$(corner).lib)))
pse_top_p8_pins_INPUTS += flow/pse_top/pins_1_0.txt
pse_top_p8_power_INPUTS += flow/pse_top/bumps.tcl
pse_top_p8_place_INPUTS += flow/pse_top/scan.tcl $(P8_SLICE_VIEWS)/pse_slice_scan.txt
$(BUILD)/pse_top_p8/final.gds: $(P8_SLICE_GDS)

top-p8-early: $(BUILD)/pse_top_p8/place.odb
	$(SIGNOFF) run signoff/pse_top_p8.toml --early $(BUILD)/pse_top_p8/place.def

top-p8-check: $(BUILD)/pse_top_p8/place.odb
	@mkdir -p $(BUILD)/pse_top_p8/logs
	@status=0; for check in top_floorplan top_layers top_scan; do \
	    CHECK_DEF=$(BUILD)/pse_top_p8/place.def SLICE_VIEWS=$(P8_SLICE_VIEWS) $(pse_top_p8_ENV) \
	    $(OPENROAD) -no_init -exit flow/checks/$$check.tcl > $(BUILD)/pse_top_p8/logs/$$check.log 2>&1 \
	    && tail -1 $(BUILD)/pse_top_p8/logs/$$check.log \
	    || { grep FAIL $(BUILD)/pse_top_p8/logs/$$check.log | head -20; echo "$$check failed"; status=1; }; \
	done; exit $$status

$(foreach level,pse_slice_p8 pse_top_p8,$(eval $(call equivalence,$(level))))

.PHONY: slice-p8-early top-p8-early slice-p8-check top-p8-check

# the derivative's RTL at 16 paths, synthesized and proved equal to the ECO
# revision's RTL, so that its patch would leave releases 1.0 and 1.1 as they
# are
p8_at_16_slice_SHORT := p8-at-16-slice
p8_at_16_slice_DESIGN := pse_slice
p8_at_16_slice_RTL := $(pse_slice_p8_RTL)
p8_at_16_slice_MACROS := $(pse_slice_MACROS)
p8_at_16_slice_SYNTH_FLAVORS := L
p8_at_16_slice_SYNTH_SDC := $(pse_slice_SYNTH_SDC)
p8_at_16_slice_ENV := RTL_DEFINES=PSE_PATHS=16
p8_at_16_slice_EQUIV_RTL := $(pse_slice_eco_RTL)
p8_at_16_slice_EQUIV_LIBS := $(pse_slice_EQUIV_LIBS)
p8_at_16_slice_EQUIV_NETLIST := $(BUILD)/p8_at_16_slice/synth.v

p8_at_16_top_SHORT := p8-at-16-top
p8_at_16_top_DESIGN := pse_top
p8_at_16_top_RTL := $(pse_top_p8_RTL)
p8_at_16_top_BLACKBOXES := $(pse_top_BLACKBOXES)
p8_at_16_top_MACROS := $(pse_top_MACROS)
p8_at_16_top_SYNTH_FLAVORS := L
p8_at_16_top_SYNTH_SDC := $(pse_top_SYNTH_SDC)
p8_at_16_top_ENV := RTL_DEFINES=PSE_PATHS=16
p8_at_16_top_EQUIV_RTL := $(filter-out $(pse_slice_eco_RTL),$(call p8_files,pse_top_eco)) $(ECO)/rtl/pse_slice.sv
p8_at_16_top_EQUIV_BOXES := $(pse_top_EQUIV_BOXES)
p8_at_16_top_EQUIV_LIBS := $(pse_top_EQUIV_LIBS)
p8_at_16_top_EQUIV_NETLIST := $(BUILD)/p8_at_16_top/synth.v

SYNTHESIS_LEVELS += p8_at_16_slice p8_at_16_top
$(foreach level,p8_at_16_slice p8_at_16_top,$(eval $(call equivalence,$(level))))

p8-at-16-equiv: p8-at-16-slice-equiv p8-at-16-top-equiv
.PHONY: p8-at-16-equiv

# the derivative's layout at the flow's stages for continuous integration
ci-function-slice_p8 ci-function-top_p8: $(P8)/rtl.done $(P8)/tb.done

ci-layout-slice-p8: $(BUILD)/pse_slice_p8/final.odb
	$(SIGNOFF) run signoff/pse_slice_p8.toml --only placement,macros,grid,routing,slack -j $(THREADS) --out $(CI_OUT)/pse_slice_p8_layout

ci-layout-top-p8: $(BUILD)/pse_top_p8/final.odb slice-p8-views
	$(SIGNOFF) run signoff/pse_top_p8.toml --only placement,macros,grid,routing,slack -j $(THREADS) --out $(CI_OUT)/pse_top_p8_layout

P8_CI_STEPS := ci-function-slice_p8 ci-function-top_p8 sim-xcheck-p8 p8-at-16-equiv slice-p8-views top-p8-views \
	slice-p8-early top-p8-early slice-p8-check top-p8-check ci-layout-slice-p8 ci-layout-top-p8 slice-p8-equiv top-p8-equiv
P8_CI_LAST_STEPS := p8-pin-order p8-pin-order-fault

# sign-off of the derivative's levels, the slice before the top
signoff-pse_slice_p8: slice-p8-views $(P8)/rtl.done $(P8)/tb.done
	$(SIGNOFF) run signoff/pse_slice_p8.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pse_top_p8: slice-p8-views top-p8-views $(P8)/rtl.done $(P8)/tb.done
	$(SIGNOFF) run signoff/pse_top_p8.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: ci-layout-slice-p8 ci-layout-top-p8 signoff-pse_slice_p8 signoff-pse_top_p8

# the derivative's placed slice, cells and macros alone
doc/images/pse_slice_p8_place.png: $(BUILD)/pse_slice_p8/place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/pse_slice_p8/place.def IMAGE=$@ RESOLUTION=0.2 \
	MACROS="$(pse_slice_p8_MACROS)" $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BUILD)/pse_slice_p8/logs/picture.log 2>&1

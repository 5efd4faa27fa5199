LEVELS += pse_top
pse_top_SHORT := top
# the slice is a hardened block: its RTL gives the ports of a black box, and
# its own units stay out of the top's synthesis
pse_top_RTL = $(filter-out $(filter-out rtl/pse_slice.sv rtl/pse_clock_gate.sv,$(pse_slice_RTL)),\
	$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pse_top.json"))["files"]))'))
pse_top_BLACKBOXES := pse_slice
pse_top_MACROS := fakeregfile_64x64
pse_top_PARAMETERS := PATHS=16
pse_top_SYNTH_FLAVORS := L
pse_top_SYNTH_SDC := constraints/pse_top_flow.sdc
pse_top_SDC := constraints/pse_top_layout.sdc constraints/pse_top_flow.sdc constraints/pse_top_func.sdc constraints/pse_top_shift.sdc
pse_top_STAGES := floorplan pins power place cts groute route final

# the slice enters as its abstract, its timing view at each corner, its chain
# lengths and its GDS
SLICE_VIEWS ?= $(BUILD)/pse_slice/views
SLICE_GDS ?= $(BUILD)/pse_slice/final.gds
pse_top_SLICE_VIEWS := $(SLICE_VIEWS)/pse_slice.lef $(foreach corner,slow fast,$(SLICE_VIEWS)/pse_slice_$(corner).lib)
$(BUILD)/pse_top/%.odb $(BUILD)/pse_top/views/%.lib: export SLICE_VIEWS := $(SLICE_VIEWS)
$(BUILD)/pse_top/%.odb $(BUILD)/pse_top/views/%.lib: export SLICE_GDS := $(SLICE_GDS)
$(foreach stage,$(pse_top_STAGES),$(eval pse_top_$(stage)_INPUTS := $(pse_top_SLICE_VIEWS)))
pse_top_power_INPUTS += flow/pse_top/bumps.tcl
pse_top_place_INPUTS += flow/pse_top/scan.tcl $(SLICE_VIEWS)/pse_slice_scan.txt
$(BUILD)/pse_top/final.gds: $(SLICE_GDS)

# placed layout: sign-off's early checks, the floorplan and scan targets, and the picture
top-early: $(BUILD)/pse_top/place.odb
	$(SIGNOFF) run signoff/pse_top.toml --early $(BUILD)/pse_top/place.def

top-check: $(BUILD)/pse_top/place.odb
	@mkdir -p $(BUILD)/pse_top/logs
	@status=0; for check in top_floorplan top_layers top_scan; do \
	    CHECK_DEF=$(BUILD)/pse_top/place.def SLICE_VIEWS=$(SLICE_VIEWS) \
	    $(OPENROAD) -no_init -exit flow/checks/$$check.tcl > $(BUILD)/pse_top/logs/$$check.log 2>&1 \
	    && tail -1 $(BUILD)/pse_top/logs/$$check.log \
	    || { grep FAIL $(BUILD)/pse_top/logs/$$check.log | head -20; echo "$$check failed"; status=1; }; \
	done; exit $$status

doc/images/pse_top_place.png: $(BUILD)/pse_top/place.odb flow/pse_top/picture.tcl
	@mkdir -p $(BUILD)/pse_top/logs
	PICTURE_DEF=$(BUILD)/pse_top/place.def SLICE_VIEWS=$(SLICE_VIEWS) IMAGE=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/pse_top/picture.tcl > $(BUILD)/pse_top/logs/picture.log 2>&1

.PHONY: top-early top-check

# clock-gated revision: the ECO revision (both changes) with register clock
# gates, from synthesis in levels and build folders of its own
GATED := $(BUILD)/gated
GATED_PATCHES := $(ECO_PATCHES_both) gated/rtl.patch
gated_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$1.json"))["files"]))')
$(eval $(call patched_rtl,$(GATED),$(GATED_PATCHES)))

# slice
LEVELS += pse_slice_gated
pse_slice_gated_SHORT := slice-gated
pse_slice_gated_DESIGN := pse_slice
pse_slice_gated_FLOW := pse_slice
pse_slice_gated_ENV := PSE_GATED=1
pse_slice_gated_RTL := $(call gated_files,pse_slice_gated)
pse_slice_gated_MACROS := $(pse_slice_MACROS)
pse_slice_gated_PARAMETERS := $(pse_slice_PARAMETERS)
pse_slice_gated_SYNTH_FLAVORS := $(pse_slice_SYNTH_FLAVORS)
pse_slice_gated_SYNTH_SDC := $(pse_slice_SYNTH_SDC)
pse_slice_gated_SDC := $(pse_slice_SDC)
pse_slice_gated_STAGES := $(pse_slice_STAGES)
$(foreach stage,$(pse_slice_gated_STAGES),$(eval pse_slice_gated_$(stage)_INPUTS := flow/pse_slice/gated.tcl flow/common/gates.tcl))
pse_slice_gated_EQUIV_RTL := $(pse_slice_gated_RTL)
pse_slice_gated_EQUIV_LIBS := $(pse_slice_EQUIV_LIBS)
pse_slice_gated_EQUIV_GATES := yes

$(pse_slice_gated_RTL): $(GATED)/rtl.done ;
$(BUILD)/pse_slice_gated/views/pse_slice.lef $(BUILD)/pse_slice_gated/views/pse_slice_scan.txt: $(BUILD)/pse_slice_gated/final.odb ;

slice-gated-early: $(BUILD)/pse_slice_gated/place.odb
	$(SIGNOFF) run signoff/pse_slice_gated.toml --early $(BUILD)/pse_slice_gated/place.def

slice-gated-check: $(BUILD)/pse_slice_gated/place.odb
	DEF_FILE=$(BUILD)/pse_slice_gated/place.def $(pse_slice_gated_ENV) $(OPENROAD) -exit -no_splash flow/checks/pse_slice_targets.tcl

# top, with the gated slice's views
LEVELS += pse_top_gated
pse_top_gated_SHORT := top-gated
pse_top_gated_DESIGN := pse_top
pse_top_gated_FLOW := pse_top
pse_top_gated_ENV := $(pse_slice_gated_ENV)
pse_top_gated_RTL := $(filter-out $(filter-out %/pse_slice.sv %/pse_clock_gate.sv,$(pse_slice_gated_RTL)),\
	$(call gated_files,pse_top_gated))
pse_top_gated_BLACKBOXES := $(pse_top_BLACKBOXES)
pse_top_gated_MACROS := $(pse_top_MACROS)
pse_top_gated_PARAMETERS := $(pse_top_PARAMETERS)
pse_top_gated_SYNTH_FLAVORS := $(pse_top_SYNTH_FLAVORS)
pse_top_gated_SYNTH_SDC := $(pse_top_SYNTH_SDC)
pse_top_gated_SDC := $(pse_top_SDC)
pse_top_gated_STAGES := $(pse_top_STAGES)
pse_top_gated_EQUIV_RTL := $(pse_top_gated_RTL)
pse_top_gated_EQUIV_BOXES := $(pse_top_EQUIV_BOXES)
pse_top_gated_EQUIV_LIBS := $(pse_top_EQUIV_LIBS)

GATED_SLICE_VIEWS := $(BUILD)/pse_slice_gated/views
GATED_SLICE_GDS := $(BUILD)/pse_slice_gated/final.gds
$(BUILD)/pse_top_gated/%.odb $(BUILD)/pse_top_gated/views/%.lib: export SLICE_VIEWS := $(GATED_SLICE_VIEWS)
$(BUILD)/pse_top_gated/%.odb $(BUILD)/pse_top_gated/views/%.lib: export SLICE_GDS := $(GATED_SLICE_GDS)
$(foreach stage,$(pse_top_gated_STAGES),$(eval pse_top_gated_$(stage)_INPUTS := flow/pse_top/gated.tcl flow/common/gates.tcl \
	$(GATED_SLICE_VIEWS)/pse_slice.lef $(foreach corner,slow fast,$(GATED_SLICE_VIEWS)/pse_slice_$(corner).lib)))
pse_top_gated_pins_INPUTS += flow/pse_top/pins_1_0.txt
pse_top_gated_power_INPUTS += flow/pse_top/bumps.tcl
pse_top_gated_place_INPUTS += flow/pse_top/scan.tcl $(GATED_SLICE_VIEWS)/pse_slice_scan.txt
$(BUILD)/pse_top_gated/final.gds: $(GATED_SLICE_GDS)

top-gated-early: $(BUILD)/pse_top_gated/place.odb
	$(SIGNOFF) run signoff/pse_top_gated.toml --early $(BUILD)/pse_top_gated/place.def

top-gated-check: $(BUILD)/pse_top_gated/place.odb
	@mkdir -p $(BUILD)/pse_top_gated/logs
	@status=0; for check in top_floorplan top_layers top_scan; do \
	    CHECK_DEF=$(BUILD)/pse_top_gated/place.def SLICE_VIEWS=$(GATED_SLICE_VIEWS) $(pse_top_gated_ENV) \
	    $(OPENROAD) -no_init -exit flow/checks/$$check.tcl > $(BUILD)/pse_top_gated/logs/$$check.log 2>&1 \
	    && tail -1 $(BUILD)/pse_top_gated/logs/$$check.log \
	    || { grep FAIL $(BUILD)/pse_top_gated/logs/$$check.log | head -20; echo "$$check failed"; status=1; }; \
	done; exit $$status

$(foreach level,pse_slice_gated pse_top_gated,$(eval $(call equivalence,$(level))))

.PHONY: slice-gated-early top-gated-early slice-gated-check top-gated-check

# outline, pins and pin order of each level against release 1.0's
gated-outline: $(BUILD)/pse_slice/final.odb $(BUILD)/pse_top/final.odb $(BUILD)/pse_slice_gated/final.odb $(BUILD)/pse_top_gated/final.odb
	$(PYTHON) flow/handoff/pin_order.py same --reference $(BUILD)/pse_slice/final.def --layout $(BUILD)/pse_slice_gated/final.def
	$(PYTHON) flow/handoff/pin_order.py same --reference $(BUILD)/pse_top/final.def --layout $(BUILD)/pse_top_gated/final.def

.PHONY: gated-outline

# the gated revision's layout for continuous integration
ci-function-slice_gated ci-function-top_gated: $(GATED)/rtl.done $(ECO)/tb.done

ci-layout-slice-gated: $(BUILD)/pse_slice_gated/final.odb
	$(SIGNOFF) run signoff/pse_slice_gated.toml --only placement,macros,grid,routing,slack -j $(THREADS) --out $(CI_OUT)/pse_slice_gated_layout

ci-layout-top-gated: $(BUILD)/pse_top_gated/final.odb slice-gated-views
	$(SIGNOFF) run signoff/pse_top_gated.toml --only placement,macros,grid,routing,slack -j $(THREADS) --out $(CI_OUT)/pse_top_gated_layout

GATED_CI_STEPS := ci-function-slice_gated ci-function-top_gated slice-gated-views top-gated-views \
	slice-gated-early top-gated-early slice-gated-check top-gated-check ci-layout-slice-gated ci-layout-top-gated \
	slice-gated-equiv top-gated-equiv xcheck-netlist-gated xcheck-netlist-fault
GATED_CI_LAST_STEPS := gated-outline

.PHONY: ci-layout-slice-gated ci-layout-top-gated

# the comparison on a copy of the gated top with its first pin one track
# east; it must fail
gated-outline-fault: $(BUILD)/pse_top/final.odb $(BUILD)/pse_top_gated/final.odb
	@mkdir -p $(GATED)/faults
	perl -0pe 's/(^PINS .*?\+ PLACED \( )(\d+)/$$1 . ($$2 + 48)/sme' $(BUILD)/pse_top_gated/final.def > $(GATED)/faults/moved_pin.def
	@if $(PYTHON) flow/handoff/pin_order.py same --reference $(BUILD)/pse_top/final.def --layout $(GATED)/faults/moved_pin.def; then \
	    echo "FAIL outline and pins passed a moved pin"; exit 1; fi
	@echo "PASS outline and pins failed on a moved pin"

.PHONY: gated-outline-fault

# the gated slice's routed layout with the flops of each kind of gate in a
# colour of their own and the gates as white markers; the log counts gates
# and flops, and the picture fails on a gate without flops
doc/images/pse_slice_gated_gates.png: $(BUILD)/pse_slice_gated/final.def flow/common/gates_picture.py flow/common/layout_picture.py
	$(KLAYOUT) -zz -r flow/common/gates_picture.py -rd def_file=$< -rd file_list=$(<D)/layout_files.txt \
	-rd image=$@ -rd width=1200

# logic power of each level against the ECO revision's, with the gates, the
# gated flops and each group's enabled share of the workload's cycles, from
# the whole runs of both revisions
GATING_POWER_REPORTS ?= $(BUILD)/signoff

gating-power:
	@status=0; for level in slice top; do \
	    $(PYTHON) checks/gating_power.py compare --level $$level \
	        --eco-report $(GATING_POWER_REPORTS)/pse_$${level}_eco/report.json \
	        --gated-report $(GATING_POWER_REPORTS)/pse_$${level}_gated/report.json \
	        --gated-netlist $(BUILD)/pse_$${level}_gated/final.v \
	        --activity $(GATING_POWER_REPORTS)/pse_$${level}_gated/activity/activity.tcl || status=1; \
	done; exit $$status

# the slice's comparison against a target of 50%, above what it saves; it
# must fail on the target and on nothing else
gating-power-fault:
	@mkdir -p $(GATED)/faults
	@$(PYTHON) checks/gating_power.py compare --level slice --target-pct 50 \
	    --eco-report $(GATING_POWER_REPORTS)/pse_slice_eco/report.json \
	    --gated-report $(GATING_POWER_REPORTS)/pse_slice_gated/report.json \
	    --gated-netlist $(BUILD)/pse_slice_gated/final.v \
	    --activity $(GATING_POWER_REPORTS)/pse_slice_gated/activity/activity.tcl > $(GATED)/faults/gating_power.log 2>&1 \
	    && { echo "FAIL gating power passed a target of 50%"; exit 1; } || true
	@grep -q "^FAIL gating power slice: logic power .* (target 50%)" $(GATED)/faults/gating_power.log \
	    || { tail -3 $(GATED)/faults/gating_power.log; echo "FAIL gating power failed for another reason"; exit 1; }
	@echo "PASS gating power failed on a target of 50%"

.PHONY: gating-power gating-power-fault

# the gated revision's stage check against a reference that asks every stage
# for a nanosecond more than the ECO revision's log gives; it must fail on
# the reference and on nothing else
stage-slack-gated-fault:
	@mkdir -p $(GATED)/faults/stage_slack
	@test -f $(eco_OUT)/stage_slack/pse_slice_eco.log || { echo "FAIL no stage check log of the ECO revision"; exit 1; }
	@awk '/^stage_/ { $$2 = $$2 + 1000 } { print }' $(eco_OUT)/stage_slack/pse_slice_eco.log > $(GATED)/faults/stage_slack/reference.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) stage-slack REVISION=gated CHECK_SLICE_LAYOUT= CHECK_OUT=$(GATED)/faults \
	    CHECK_STAGE_REFERENCE=$(GATED)/faults/stage_slack/reference.log > $(GATED)/faults/stage_slack.log 2>&1 \
	    && { echo "FAIL stage check passed a reference above the gated revision's slack"; exit 1; } || true
	@grep -q "^FAIL: stage T keeps .* under the reference's" $(GATED)/faults/stage_slack/pse_slice_gated.log \
	    || { tail -3 $(GATED)/faults/stage_slack.log; echo "FAIL stage check failed for another reason"; exit 1; }
	@echo "PASS stage check failed on a reference a nanosecond above the ECO revision's"

.PHONY: stage-slack-gated-fault

# sign-off of the gated revision: its layouts, and the checks of its own
GATED_LAYOUTS := slice-gated-views top-gated-views $(GATED)/rtl.done
GATED_SIGNOFF_CHECKS := gated-outline gated-outline-fault clock-tree-gated clock-tree-gated-fault \
	xcheck-netlist-base xcheck-netlist-eco xcheck-netlist-gated xcheck-netlist-fault \
	gating-proofs gating-proofs-fault formal-mutants-gated formal-mutants-gated-fault handoff-gates-fault gating-power gating-power-fault stage-slack-gated-fault

BUILD ?= build
TCLSH ?= tclsh
CHECKS ?= $(BUILD)/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef

# revisions; the ECO top keeps the base top's database, netlist and chain
# record, and takes the ECO slice's views; the speed grade has both levels of
# its own, timed at the period that its sign-off configurations set; the
# derivative at 8 paths has both levels of its own, at release 1.0's period;
# the spare base has both levels of its own, and the metal revision's top
# keeps the spare top's database and takes the metal slice's views
REVISION ?= base
SINGLE_REVISIONS := metal_loss_flag metal_tie_break
OWN_REVISIONS ?= base eco grade p8 spare metal $(SINGLE_REVISIONS) gated
$(if $(filter $(REVISION),base eco grade p8 spare metal $(SINGLE_REVISIONS) gated),,\
	$(error REVISION is base, eco, grade, p8, spare, metal, gated or one of $(SINGLE_REVISIONS), not $(REVISION)))

base_SUFFIX :=
base_OUT := $(CHECKS)
base_TOP := pse_top
base_TOP_SLICE := pse_slice
base_TOP_LAYOUT := $(BUILD)/pse_top/final.odb
base_NEW_FLOPS :=
base_STAGE_LEAST_PS := 60
base_PERIOD_PS := 952
base_PERIOD_ENV := env -u PSE_PERIOD_PS

eco_SUFFIX := _eco
eco_OUT := $(CHECKS)/eco
eco_TOP := pse_top
eco_TOP_SLICE := pse_slice
eco_TOP_LAYOUT := $(BUILD)/pse_top/final.odb $(BUILD)/pse_top_eco/final.def
eco_NEW_FLOPS := signoff/pse_slice_eco.toml
eco_STAGE_LEAST_PS := 0
eco_PERIOD_PS := 952
eco_PERIOD_ENV := env -u PSE_PERIOD_PS

grade_SUFFIX := _1150
grade_OUT := $(CHECKS)/grade_1150
grade_TOP := pse_top_1150
grade_TOP_SLICE := pse_slice_1150
grade_TOP_LAYOUT := $(BUILD)/pse_top_1150/final.odb
grade_NEW_FLOPS :=
grade_STAGE_LEAST_PS := 0
grade_PERIOD_PS = $(GRADE_1150_PERIOD_PS)
grade_PERIOD_ENV = PSE_PERIOD_PS=$(GRADE_1150_PERIOD_PS)
grade_VT_UNITS := --units $(foreach flavor,L SL,--lef $(CELL_LEFS)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

p8_SUFFIX := _p8
p8_OUT := $(CHECKS)/p8
p8_TOP := pse_top_p8
p8_TOP_SLICE := pse_slice_p8
p8_TOP_LAYOUT := $(BUILD)/pse_top_p8/final.odb
p8_NEW_FLOPS :=
p8_STAGE_LEAST_PS := 0
p8_PERIOD_PS := 952
p8_PERIOD_ENV := env -u PSE_PERIOD_PS
p8_FLOW_ENV := PSE_DERIVATIVE=p8
# synthesis is LVT alone, but the layout's setup repair may take SLVT
p8_VT_UNITS := $(grade_VT_UNITS)

spare_SUFFIX := _spare
spare_OUT := $(CHECKS)/spare
spare_TOP := pse_top_spare
spare_TOP_SLICE := pse_slice_spare
spare_TOP_LAYOUT := $(BUILD)/pse_top_spare/final.odb
spare_NEW_FLOPS :=
spare_NEW_FLOP_LIST :=
# the loop keeps a reserve for what the metal-only change adds to it
spare_STAGE_LEAST_PS := 20
spare_PERIOD_PS := 952
spare_PERIOD_ENV := env -u PSE_PERIOD_PS
spare_FLOW_ENV := PSE_SPARE=1
spare_VT_UNITS := $(grade_VT_UNITS)

# the clock-gated revision has both levels of its own, at release 1.0's
# period; each stage of its loop keeps at least the ECO revision's slack,
# which the stage check reads from that revision's log of the same check
# (own-checks runs the ECO revision first)
gated_SUFFIX := _gated
gated_OUT := $(CHECKS)/gated
gated_TOP := pse_top_gated
gated_TOP_SLICE := pse_slice_gated
gated_TOP_LAYOUT := $(BUILD)/pse_top_gated/final.odb
gated_NEW_FLOPS :=
gated_STAGE_LEAST_PS := 0
gated_STAGE_REFERENCE := $(eco_OUT)/stage_slack/pse_slice_eco.log
gated_PERIOD_PS := 952
gated_PERIOD_ENV := env -u PSE_PERIOD_PS
gated_FLOW_ENV := PSE_GATED=1
gated_VT_UNITS := $(grade_VT_UNITS)

# The metal revision's new registers are spare flops and mark registers that
# were already on chains, and the frozen table names none of them, so they
# come from the metal stage's own lists, each as long as the stage's count.
metal_SUFFIX := _metal
metal_OUT := $(CHECKS)/metal
metal_TOP := pse_top_spare
metal_TOP_SLICE := pse_slice_spare
metal_TOP_LAYOUT := $(BUILD)/pse_top_spare/final.odb $(BUILD)/pse_top_metal/final.def
metal_NEW_FLOPS :=
metal_NEW_FLOP_LIST := $(BUILD)/pse_slice_metal/reports/metal.flops
metal_CONNECTED_LIST := $(BUILD)/pse_slice_metal/reports/metal.registers
metal_STAGE_FIGURES := $(BUILD)/pse_slice_metal/reports/metal.figures
metal_STAGE_LEAST_PS := 0
metal_PERIOD_PS := 952
metal_PERIOD_ENV := env -u PSE_PERIOD_PS
metal_FLOW_ENV := PSE_SPARE=1
metal_VT_UNITS := $(grade_VT_UNITS)

# each change alone, made metal-only on the spare base as the metal revision
# $(call single_revision,REVISION)
define single_revision
$1_SUFFIX := _$1
$1_OUT := $(CHECKS)/$1
$1_TOP := pse_top_spare
$1_TOP_SLICE := pse_slice_spare
$1_TOP_LAYOUT := $(BUILD)/pse_top_spare/final.odb $(BUILD)/pse_top_$1/final.def
$1_NEW_FLOPS :=
$1_NEW_FLOP_LIST := $(BUILD)/pse_slice_$1/reports/metal.flops
$1_CONNECTED_LIST := $(BUILD)/pse_slice_$1/reports/metal.registers
$1_STAGE_FIGURES := $(BUILD)/pse_slice_$1/reports/metal.figures
$1_STAGE_LEAST_PS := 0
$1_PERIOD_PS := 952
$1_PERIOD_ENV := env -u PSE_PERIOD_PS
$1_FLOW_ENV := PSE_SPARE=1
$1_VT_UNITS := $(grade_VT_UNITS)
endef
$(foreach revision,$(SINGLE_REVISIONS),$(eval $(call single_revision,$(revision))))

SLICE_NAME = pse_slice$($(REVISION)_SUFFIX)
TOP_NAME = pse_top$($(REVISION)_SUFFIX)

# Every session that reads the constraints gets the revision's core period,
# and release 1.0 takes the constraints' own, so that a period left in the
# caller's environment cannot move it. The timing checks fail when the clock
# they timed has another period.
CHECK_PERIOD_PS = $(or $($(REVISION)_PERIOD_PS),$(error no core period for revision $(REVISION)))
CHECK_PERIOD = $($(REVISION)_PERIOD_ENV)

# final layouts; empty them to judge what is built without a rebuild
CHECK_SLICE_LAYOUT ?= $(BUILD)/$(SLICE_NAME)/final.odb
CHECK_TOP_LAYOUT ?= $($(REVISION)_TOP_LAYOUT)
CHECK_SLICE_TIMING_VIEWS ?= $(if $(CHECK_SLICE_LAYOUT),$(foreach corner,slow fast,$(BUILD)/$(SLICE_NAME)/views/pse_slice_$(corner).lib))

CHECK_SLICE ?= $(BUILD)/$(SLICE_NAME)
CHECK_TOP ?= $(BUILD)/$($(REVISION)_TOP)
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE)/final.v
CHECK_SLICE_SPEF ?= $(CHECK_SLICE)/final.spef
CHECK_SLICE_CHAINS ?= $(CHECK_SLICE)/views/pse_slice_scan.txt
CHECK_SLICE_VIEWS ?= $(CHECK_SLICE)/views
CHECK_SLICE_DEF ?= $(CHECK_SLICE)/final.def
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP)/final.spef
CHECK_TOP_CHAINS ?= $(CHECK_TOP)/reports/scan_chains.txt
CHECK_TOP_DEF ?= $(BUILD)/$(TOP_NAME)/final.def
CHECK_SDC_DIR ?= constraints
CHECK_SLICE_REPORT ?= $(BUILD)/signoff/$(SLICE_NAME)/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/$(TOP_NAME)/report.json
CHECK_NEW_FLOPS ?= $($(REVISION)_NEW_FLOPS)
CHECK_NEW_FLOP_LIST ?= $($(REVISION)_NEW_FLOP_LIST)
CHECK_CONNECTED_LIST ?= $($(REVISION)_CONNECTED_LIST)
CHECK_STAGE_FIGURES ?= $($(REVISION)_STAGE_FIGURES)
CHECK_OUT ?= $($(REVISION)_OUT)
CHECK_STAGE_SPEF ?= $(BUILD)/signoff/$(SLICE_NAME)/parasitics/SS.spef
CHECK_STAGE_REFERENCE ?= $($(REVISION)_STAGE_REFERENCE)

# slice chains that the top's chain record counts, those of the slice that
# the top was built around
CHECK_RECORD_SLICE_CHAINS ?= $(BUILD)/$($(REVISION)_TOP_SLICE)/views/pse_slice_scan.txt

OWN_CHECKS := scan-shift-slice scan-shift-top flat-timing stage-slack vt-share utilization aspect channels ir-sum
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

# four-state shift simulation of a netlist from X, with the kit's cell models
# $(call scan_shift,NAME,FOLDER,ARGUMENTS OF THE PREPARATION)
scan_new_flops = $(if $(CHECK_NEW_FLOPS),--new-flops $(CHECK_NEW_FLOPS)) $(if $(CHECK_NEW_FLOP_LIST),--new-flop-list $(CHECK_NEW_FLOP_LIST) \
	--connected-list $(CHECK_CONNECTED_LIST) --stage-figures $(CHECK_STAGE_FIGURES))

define scan_shift
@mkdir -p $2
@$(PYTHON) checks/scan_shift.py prepare --name $1 --out $2 --kit $(CELL_MODELS) $3 $(scan_new_flops)
@status=0; (cd $2 && $(SIMULATOR) sim -f files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps \
	> sim.log 2>&1) || status=$$?; \
	$(PYTHON) checks/scan_shift.py judge --out $2 --name $1 --status $$status $(scan_new_flops)
endef

scan-shift-slice: $(CHECK_SLICE_LAYOUT)
	$(call scan_shift,$(SLICE_NAME),$(CHECK_OUT)/scan_shift/$(SLICE_NAME),\
	--netlist $(CHECK_SLICE_NETLIST) --chains $(CHECK_SLICE_CHAINS) --model models/fakeregfile_128x64.v)

scan-shift-top: $(CHECK_SLICE_LAYOUT) $(CHECK_TOP_LAYOUT)
	$(call scan_shift,$(TOP_NAME),$(CHECK_OUT)/scan_shift/$(TOP_NAME),\
	--netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) \
	--block-netlist $(CHECK_SLICE_NETLIST) --block-chains $(CHECK_SLICE_CHAINS) \
	--record-block-chains $(CHECK_RECORD_SLICE_CHAINS) \
	$(foreach slice,0 1 2 3,--block-instance u_slice$(slice)) \
	--model models/fakeregfile_128x64.v --model models/fakeregfile_64x64.v)

# flat timing, one session for each mode and corner, one after the other, and
# each level alone in the same mode and corner
FLAT_VIEWS := flat slice top
FLAT_FIGURES = $(foreach session,$(FLAT_SESSIONS),$(foreach view,$(FLAT_VIEWS),$(CHECK_OUT)/flat_timing/$(session).$(view).figures))

flat-timing: $(CHECK_SLICE_LAYOUT) $(CHECK_TOP_LAYOUT) $(CHECK_SLICE_TIMING_VIEWS)
	@mkdir -p $(CHECK_OUT)/flat_timing
	@rm -f $(CHECK_OUT)/flat_timing/summary.txt $(FLAT_FIGURES)
	@for session in $(FLAT_SESSIONS); do \
		mode=$${session%-*}; corner=$${session#*-}; \
		for view in $(FLAT_VIEWS); do \
			level=pse_top; [ $$view = slice ] && level=pse_slice; \
			$(CHECK_PERIOD) VIEW=$$view MODE=$$mode CORNER=$$corner SDC=$(CHECK_SDC_DIR)/$${level}_$$mode.sdc \
			TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) \
			SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SLICE_SPEF=$(CHECK_SLICE_SPEF) \
			SLICE_VIEWS=$(CHECK_SLICE_VIEWS) \
			FIGURES=$(CHECK_OUT)/flat_timing/$$session.$$view.figures \
			$(LAYOUT) -exit -no_splash -threads $(THREADS) checks/flat_timing.tcl \
			> $(CHECK_OUT)/flat_timing/$$session.$$view.log 2>&1 || echo "$$view timing $$mode $$corner could not be timed"; \
		done; \
	done
	@MODE=summary NAME=$(TOP_NAME) PERIOD_PS=$(CHECK_PERIOD_PS) SESSIONS="$(FLAT_SESSIONS)" SUMMARY=$(CHECK_OUT)/flat_timing/summary.txt BUILD_DIR=$(BUILD) \
	TOP_REPORT=$(CHECK_TOP_REPORT) TOP_DEF=$(CHECK_TOP_DEF) SLICE_REPORT=$(CHECK_SLICE_REPORT) SLICE_DEF=$(CHECK_SLICE_DEF) \
	FIGURES="$(FLAT_FIGURES)" $(TCLSH) checks/flat_timing.tcl

# setup slack of the ends of stages T and W at SS on sign-off's parasitics;
# the base revision keeps the reserve that the tie-break change was planned on
stage-slack: $(CHECK_SLICE_LAYOUT)
	@mkdir -p $(CHECK_OUT)/stage_slack
	@$(CHECK_PERIOD) PERIOD_PS=$(CHECK_PERIOD_PS) DEF=$(CHECK_SLICE_DEF) SPEF=$(CHECK_STAGE_SPEF) SDC=$(CHECK_SDC_DIR)/pse_slice_func.sdc \
	LEAST_PS=$($(REVISION)_STAGE_LEAST_PS) REFERENCE_LOG=$(CHECK_STAGE_REFERENCE) OUT=$(CHECK_OUT)/stage_slack \
	$(OPENROAD) -exit -no_splash checks/stage_slack.tcl > $(CHECK_OUT)/stage_slack/$(SLICE_NAME).log 2>&1 \
	|| { tail -3 $(CHECK_OUT)/stage_slack/$(SLICE_NAME).log; exit 1; }
	@grep -e '^clk period' -e '^stage_' $(CHECK_OUT)/stage_slack/$(SLICE_NAME).log; tail -1 $(CHECK_OUT)/stage_slack/$(SLICE_NAME).log

vt-share: $(CHECK_SLICE_LAYOUT) $(CHECK_TOP_LAYOUT)
	@$(PYTHON) checks/vt_share.py --level $(SLICE_NAME)=$(CHECK_SLICE_NETLIST) --level $(TOP_NAME)=$(CHECK_TOP_NETLIST) \
	--block 'fakeregfile_\w+' --block pse_slice $($(REVISION)_VT_UNITS)

# utilization, the slice's die aspect and the channels as the floorplan
# checks of the flow measure them, on the final layouts; a target that the
# pending list holds for the slice passes as open while it fails
CHECK_PENDING ?= signoff/pending
define slice_floorplan_log
@mkdir -p $(CHECK_OUT)/floorplan
@$($(REVISION)_FLOW_ENV) DEF_FILE=$(CHECK_SLICE_DEF) PENDING_FILE=$(CHECK_PENDING) $(OPENROAD) -exit -no_splash \
flow/checks/pse_slice_targets.tcl > $(CHECK_OUT)/floorplan/$(SLICE_NAME).log 2>&1 || true
endef

utilization: $(CHECK_SLICE_LAYOUT)
	$(slice_floorplan_log)
	@$(PYTHON) checks/floorplan_figures.py utilization --name $(SLICE_NAME) --log $(CHECK_OUT)/floorplan/$(SLICE_NAME).log

aspect: $(CHECK_SLICE_LAYOUT)
	$(slice_floorplan_log)
	@$(PYTHON) checks/floorplan_figures.py aspect --name $(SLICE_NAME) --log $(CHECK_OUT)/floorplan/$(SLICE_NAME).log

channels: $(CHECK_SLICE_LAYOUT) $(CHECK_TOP_LAYOUT)
	@mkdir -p $(CHECK_OUT)/floorplan
	@CHECK_DEF=$(CHECK_TOP_DEF) SLICE_VIEWS=$(CHECK_SLICE_VIEWS) $(OPENROAD) -no_init -exit flow/checks/top_floorplan.tcl \
	> $(CHECK_OUT)/floorplan/$(TOP_NAME).log 2>&1 || true
	@$(PYTHON) checks/floorplan_figures.py channels --name $(TOP_NAME) --log $(CHECK_OUT)/floorplan/$(TOP_NAME).log

ir-sum:
	@$(PYTHON) checks/ir_sum.py --build $(BUILD) --level $(SLICE_NAME)=$(CHECK_SLICE_REPORT)=$(CHECK_SLICE_DEF) \
	--level $(TOP_NAME)=$(CHECK_TOP_REPORT)=$(CHECK_TOP_DEF)

# every check of every revision runs, and the target fails if one of them does
own-checks:
	@failed=""; \
	for revision in $(OWN_REVISIONS); do \
		for check in $(OWN_CHECKS); do \
			start=$$(date +%s); \
			$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) REVISION=$$revision $$check \
			|| failed="$$failed $$check($$revision)"; \
			echo "  $$check($$revision): $$(( $$(date +%s) - start )) s"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks: $(words $(OWN_CHECKS)) checks on each of $(OWN_REVISIONS)"

# each check on a damaged copy of its input under $(CHECKS)/faults, where it
# must fail; where a case gives the reason, its log must hold it, so that a
# crash on the way is no failure of the check. The spare base's reserve case
# takes its uncertainty from the spare stage slack check's own log, which
# must be newer than that check's inputs.
FAULTS := $(CHECKS)/faults
FAULT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_SLICE_LAYOUT= CHECK_TOP_LAYOUT= CHECK_OUT=$(FAULTS)
# the gated revision runs the same scripts as the derivative, whose damaged
# copies show each of them failing, so it has no damaged copies of its own
FAULT_REVISIONS ?= $(filter-out gated,$(OWN_REVISIONS))

own-checks-faults:
	@mkdir -p $(FAULTS)
	@$(PYTHON) checks/damage.py --out $(FAULTS) --revisions $(FAULT_REVISIONS) --sdc-dir $(CHECK_SDC_DIR) \
	--slice-netlist $(CHECK_SLICE_NETLIST) --slice-chains $(CHECK_SLICE_CHAINS) \
	--top-netlist $(CHECK_TOP_NETLIST) --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) \
	--eco-slice-netlist $(BUILD)/pse_slice_eco/final.v --eco-slice-chains $(BUILD)/pse_slice_eco/views/pse_slice_scan.txt \
	--new-flops $(eco_NEW_FLOPS) --grade-slice-netlist $(BUILD)/pse_slice_1150/final.v \
	--p8-slice-netlist $(BUILD)/pse_slice_p8/final.v --p8-slice-def $(BUILD)/pse_slice_p8/final.def \
	--p8-slice-spef $(BUILD)/pse_slice_p8/final.spef --p8-top-def $(BUILD)/pse_top_p8/final.def --p8-rtl $(BUILD)/p8/rtl \
	--spare-slice-netlist $(BUILD)/pse_slice_spare/final.v --spare-slice-def $(BUILD)/pse_slice_spare/final.def \
	--spare-top-def $(BUILD)/pse_top_spare/final.def --spare-stage-log $(spare_OUT)/stage_slack/pse_slice_spare.log \
	--spare-stage-spef $(BUILD)/signoff/pse_slice_spare/parasitics/SS.spef \
	--metal-slice-netlist $(BUILD)/pse_slice_metal/final.v --metal-slice-chains $(BUILD)/pse_slice_metal/views/pse_slice_scan.txt \
	--metal-flop-list $(metal_NEW_FLOP_LIST) --metal-slice-def $(BUILD)/pse_slice_metal/final.def \
	--metal-slice-spef $(BUILD)/pse_slice_metal/final.spef --metal-top-def $(BUILD)/pse_top_metal/final.def \
	--metal-connected-list $(metal_CONNECTED_LIST) --metal-stage-figures $(metal_STAGE_FIGURES) \
	$(foreach revision,$(SINGLE_REVISIONS),--$(subst _,-,$(revision))-slice-netlist $(BUILD)/pse_slice_$(revision)/final.v \
	--$(subst _,-,$(revision))-slice-chains $(BUILD)/pse_slice_$(revision)/views/pse_slice_scan.txt \
	--$(subst _,-,$(revision))-flop-list $($(revision)_NEW_FLOP_LIST) --$(subst _,-,$(revision))-connected-list $($(revision)_CONNECTED_LIST) \
	--$(subst _,-,$(revision))-stage-figures $($(revision)_STAGE_FIGURES))
	@passed=""; other=""; number=0; \
	while IFS=$$'\t' read -r label target overrides reason; do \
		number=$$((number + 1)); \
		log=$(FAULTS)/case_$$number.log; \
		echo "$$label"; \
		status=0; $(FAULT_MAKE) $$target $$overrides < /dev/null > $$log 2>&1 || status=$$?; \
		cat $$log; \
		if [ $$status -eq 0 ]; then passed="$$passed $$label"; \
		elif [ -n "$$reason" ] && ! grep -qE -- "$$reason" $$log; then \
			echo "  no line gives the reason: $$reason"; other="$$other $$label"; \
		fi; \
	done < $(FAULTS)/cases.txt; \
	if [ -n "$$passed" ]; then echo "FAIL own checks passed a damaged input:$$passed"; exit 1; fi; \
	if [ -n "$$other" ]; then echo "FAIL own checks failed for another reason:$$other"; exit 1; fi; \
	echo "PASS own checks failed on every damaged input"

.PHONY: $(OWN_CHECKS) own-checks own-checks-faults

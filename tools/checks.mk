BUILD ?= build
TCLSH ?= tclsh
CHECKS ?= $(BUILD)/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# final layouts; empty them to judge what is built without a rebuild
CHECK_SLICE_LAYOUT ?= $(BUILD)/pse_slice/final.odb
CHECK_TOP_LAYOUT ?= $(BUILD)/pse_top/final.odb

CHECK_SLICE ?= $(BUILD)/pse_slice
CHECK_TOP ?= $(BUILD)/pse_top
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE)/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/final.v
CHECK_SLICE_CHAINS ?= $(CHECK_SLICE)/views/pse_slice_scan.txt
CHECK_TOP_CHAINS ?= $(CHECK_TOP)/reports/scan_chains.txt
CHECK_SLICE_DEF ?= $(CHECK_SLICE)/final.def
CHECK_TOP_DEF ?= $(CHECK_TOP)/final.def
CHECK_SDC_DIR ?= constraints
CHECK_SLICE_REPORT ?= $(BUILD)/signoff/pse_slice/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/pse_top/report.json
CHECK_OUT ?= $(CHECKS)

OWN_CHECKS := scan-shift-slice scan-shift-top flat-timing vt-share utilization channels ir-sum
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

# four-state shift simulation of a netlist from X, with the kit's cell models
# $(call scan_shift,NAME,FOLDER,ARGUMENTS OF THE PREPARATION)
define scan_shift
@mkdir -p $2
@$(PYTHON) checks/scan_shift.py prepare --out $2 --kit $(CELL_MODELS) $3
@status=0; (cd $2 && $(SIMULATOR) sim -f files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps \
	> sim.log 2>&1) || status=$$?; \
	$(PYTHON) checks/scan_shift.py judge --out $2 --name $1 --status $$status
endef

scan-shift-slice: $(CHECK_SLICE_LAYOUT)
	$(call scan_shift,pse_slice,$(CHECK_OUT)/scan_shift/pse_slice,\
	--netlist $(CHECK_SLICE_NETLIST) --chains $(CHECK_SLICE_CHAINS) --model models/fakeregfile_128x64.v)

scan-shift-top: $(CHECK_SLICE_LAYOUT) $(CHECK_TOP_LAYOUT)
	$(call scan_shift,pse_top,$(CHECK_OUT)/scan_shift/pse_top,\
	--netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) \
	--block-netlist $(CHECK_SLICE_NETLIST) --block-chains $(CHECK_SLICE_CHAINS) \
	$(foreach slice,0 1 2 3,--block-instance u_slice$(slice)) \
	--model models/fakeregfile_128x64.v --model models/fakeregfile_64x64.v)

# flat timing, one session for each mode and corner, one after the other
flat-timing: $(CHECK_SLICE_LAYOUT) $(CHECK_TOP_LAYOUT)
	@mkdir -p $(CHECK_OUT)/flat_timing
	@rm -f $(foreach session,$(FLAT_SESSIONS),$(CHECK_OUT)/flat_timing/$(session).figures)
	@for session in $(FLAT_SESSIONS); do \
		mode=$${session%-*}; corner=$${session#*-}; \
		MODE=$$mode CORNER=$$corner TOP_DIR=$(CHECK_TOP) SLICE_DIR=$(CHECK_SLICE) \
		SDC=$(CHECK_SDC_DIR)/pse_top_$$mode.sdc FIGURES=$(CHECK_OUT)/flat_timing/$$session.figures \
		$(LAYOUT) -exit -no_splash -threads $(THREADS) checks/flat_timing.tcl \
		> $(CHECK_OUT)/flat_timing/$$session.log 2>&1 || echo "flat timing $$mode $$corner could not be timed"; \
	done
	@MODE=summary TOP_DIR=$(CHECK_TOP) SLICE_DIR=$(CHECK_SLICE) \
	FIGURES="$(foreach session,$(FLAT_SESSIONS),$(CHECK_OUT)/flat_timing/$(session).figures)" \
	$(TCLSH) checks/flat_timing.tcl

vt-share: $(CHECK_SLICE_LAYOUT) $(CHECK_TOP_LAYOUT)
	@$(PYTHON) checks/vt_share.py --level pse_slice=$(CHECK_SLICE_NETLIST) --level pse_top=$(CHECK_TOP_NETLIST) \
	--block 'fakeregfile_\w+' --block pse_slice

# utilization and channels as the floorplan checks of the flow measure them,
# on the final layouts
utilization: $(CHECK_SLICE_LAYOUT)
	@mkdir -p $(CHECK_OUT)/floorplan
	@DEF_FILE=$(CHECK_SLICE_DEF) $(OPENROAD) -exit -no_splash flow/checks/pse_slice_targets.tcl \
	> $(CHECK_OUT)/floorplan/pse_slice.log 2>&1 || true
	@$(PYTHON) checks/floorplan_figures.py utilization --name pse_slice --log $(CHECK_OUT)/floorplan/pse_slice.log

channels: $(CHECK_TOP_LAYOUT)
	@mkdir -p $(CHECK_OUT)/floorplan
	@CHECK_DEF=$(CHECK_TOP_DEF) SLICE_VIEWS=$(CHECK_SLICE)/views $(OPENROAD) -no_init -exit flow/checks/top_floorplan.tcl \
	> $(CHECK_OUT)/floorplan/pse_top.log 2>&1 || true
	@$(PYTHON) checks/floorplan_figures.py channels --name pse_top --log $(CHECK_OUT)/floorplan/pse_top.log

ir-sum:
	@$(PYTHON) checks/ir_sum.py --level pse_slice=$(CHECK_SLICE_REPORT)=$(CHECK_SLICE_DEF) \
	--level pse_top=$(CHECK_TOP_REPORT)=$(CHECK_TOP_DEF)

# every check runs, and the target fails if one of them does
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
		echo "  $$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks: $(OWN_CHECKS)"

# each check on a damaged copy of its input under $(CHECKS)/faults, where it
# must fail
FAULTS := $(CHECKS)/faults
FAULT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_SLICE_LAYOUT= CHECK_TOP_LAYOUT= CHECK_OUT=$(FAULTS)

own-checks-faults:
	@mkdir -p $(FAULTS)
	@$(PYTHON) checks/damage.py --out $(FAULTS) --slice-netlist $(CHECK_SLICE_NETLIST) --slice-chains $(CHECK_SLICE_CHAINS) \
	--top-netlist $(CHECK_TOP_NETLIST) --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) --sdc-dir $(CHECK_SDC_DIR)
	@passed=""; \
	while IFS=$$'\t' read -r label target overrides; do \
		echo "$$label"; \
		if $(FAULT_MAKE) $$target $$overrides; then passed="$$passed $$label"; fi; \
	done < $(FAULTS)/cases.txt; \
	if [ -n "$$passed" ]; then echo "FAIL own checks passed a damaged input:$$passed"; exit 1; fi; \
	echo "PASS own checks failed on every damaged input"

.PHONY: $(OWN_CHECKS) own-checks own-checks-faults

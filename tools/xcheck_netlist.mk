# four-state check of the routed netlists from unknown states

XCHECK_NETLIST := $(BUILD)/xcheck_netlist
XCHECK_NETLIST_THREADS ?= 3
XCHECK_NETLIST_SECONDS ?= 900
XCHECK_NETLIST_FLAGS = --timescale 1ns/1ps --threads $(XCHECK_NETLIST_THREADS) --build-threads $(XCHECK_NETLIST_THREADS) -nospecify

# final layouts; empty them to judge what is built without a rebuild
XCHECK_NETLIST_LAYOUTS ?= yes
xcheck_netlist_needs = $(if $(XCHECK_NETLIST_LAYOUTS),$1)

# The simulator's warnings about the cell models follow the bench's output, so
# the bench is judged on its own output placed after them.
# $(call xcheck_netlist,NAME,TOP NETLIST,SLICE NETLIST,PREPARATION ARGUMENTS,JUDGE ARGUMENTS)
define xcheck_netlist
@mkdir -p $(XCHECK_NETLIST)/$1
@$(PYTHON) checks/xcheck_netlist.py prepare --name $1 --out $(XCHECK_NETLIST)/$1 --kit $(CELL_MODELS) \
	--top-netlist $2 --slice-netlist $3 $(addprefix --model ,$(SIM_MODELS)) --bench tb/pse_xcheck_tb.sv $4
@status=0; start=$$(date +%s); \
	timeout $(XCHECK_NETLIST_SECONDS) $(SIMULATOR) sim $(XCHECK_NETLIST_FLAGS) -f $(XCHECK_NETLIST)/$1/files.f \
	--top pse_xcheck_tb --top xcheck_netlist_watch +period_ns=$(SIM_PERIOD) \
	> $(XCHECK_NETLIST)/$1/sim.log 2> $(XCHECK_NETLIST)/$1/sim.err || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	cat $(XCHECK_NETLIST)/$1/sim.err $(XCHECK_NETLIST)/$1/sim.log > $(XCHECK_NETLIST)/$1/judged.log; \
	bench=fail; if $(call sim_judge,$(XCHECK_NETLIST)/$1/judged.log); then bench=pass; fi; \
	$(PYTHON) checks/xcheck_netlist.py judge --name $1 --out $(XCHECK_NETLIST)/$1 --status $$status --bench $$bench \
	--seconds $$seconds --limit $(XCHECK_NETLIST_SECONDS) $5
endef

xcheck-netlist-base: $(call xcheck_netlist_needs,$(BUILD)/pse_slice/final.odb $(BUILD)/pse_top/final.odb)
	$(call xcheck_netlist,base,$(BUILD)/pse_top/final.v,$(BUILD)/pse_slice/final.v)

# the ECO top keeps the base top's netlist and takes the ECO slice
xcheck-netlist-eco: $(call xcheck_netlist_needs,$(SLICE_ECO)/final.odb $(BUILD)/pse_top/final.odb $(TOP_ECO)/final.def)
	$(call xcheck_netlist,eco,$(BUILD)/pse_top/final.v,$(SLICE_ECO)/final.v,\
	--kept-top $(TOP_ECO) --base-slice-netlist $(BUILD)/pse_slice/final.v)

XCHECK_GATED_SLICE ?= $(BUILD)/pse_slice_gated
XCHECK_GATED_TOP ?= $(BUILD)/pse_top_gated

xcheck-netlist-gated: $(call xcheck_netlist_needs,$(XCHECK_GATED_SLICE)/final.odb $(XCHECK_GATED_TOP)/final.odb)
	$(call xcheck_netlist,gated,$(XCHECK_GATED_TOP)/final.v,$(XCHECK_GATED_SLICE)/final.v)

# fault case: the gated revision's RTL with the reset and the clear that
# follows it taken out of the enable of the table's write register, each
# level synthesized with the gated revision's files and its own settings; the
# target passes only when the check fails on the status that the table feeds
XCHECK_FAULT := $(XCHECK_NETLIST)/fault
XCHECK_GATED_PATCH ?= gated/rtl.patch
XCHECK_FAULT_PATCH := tests/cases/gating/xcheck_no_reset.patch
XCHECK_FAULT_UNKNOWN := dec0_status

$(eval $(call patched_rtl,$(XCHECK_FAULT),$(ECO_PATCHES_both) $(XCHECK_GATED_PATCH) $(XCHECK_FAULT_PATCH)))

# the gated levels' files, taken from the fault's copy of the RTL
xcheck_fault_rtl = $(patsubst $(GATED)/rtl/%,$(XCHECK_FAULT)/rtl/%,$(or $($1_gated_RTL),$(error no RTL of $1_gated)))

# $(call xcheck_fault_synthesis,LEVEL)
define xcheck_fault_synthesis
$(XCHECK_FAULT)/$1/synth.v: $(XCHECK_FAULT)/rtl.done $($1_SYNTH_SDC) tools/synth.tcl flow/common/platform.tcl
	@mkdir -p $$(@D)
	THREADS=$(XCHECK_NETLIST_THREADS) DESIGN=$1 RTL_FILES="$$(call xcheck_fault_rtl,$1)" SDC_FILE=$($1_SYNTH_SDC) \
	MACROS="$($1_MACROS)" PARAMETERS="$($1_PARAMETERS)" SYNTH_FLAVORS="$($1_SYNTH_FLAVORS)" \
	$$(call synthesize,$(XCHECK_FAULT)/$1,$(XCHECK_FAULT)/$1/synth.log) || { tail -20 $(XCHECK_FAULT)/$1/synth.log; exit 1; }
endef
$(foreach level,pse_slice pse_top,$(eval $(call xcheck_fault_synthesis,$(level))))

xcheck-netlist-fault: $(XCHECK_FAULT)/pse_slice/synth.v $(XCHECK_FAULT)/pse_top/synth.v
	$(call xcheck_netlist,fault,$(XCHECK_FAULT)/pse_top/synth.v,$(XCHECK_FAULT)/pse_slice/synth.v,,\
	--expect-unknown $(XCHECK_FAULT_UNKNOWN))

.PHONY: xcheck-netlist-base xcheck-netlist-eco xcheck-netlist-gated xcheck-netlist-fault

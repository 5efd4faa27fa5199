# equivalence of each level's last netlist with its RTL; scan is off (scan_en = 0)
# and the scan outputs are taken off both sides, since the RTL ties them low.
# At the top the slices' scan inputs are tied off on both sides too, because
# the layout feeds them from the top's own chains and they act only in shift.

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach kind,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))
equiv_comma := ,
equiv_space := $(subst ,, )
equiv_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$1.json"))["files"]))')

pse_slice_EQUIV_RTL = $(call equiv_files,pse_slice)
pse_slice_EQUIV_BOXES :=
pse_slice_EQUIV_LIBS := $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib
pse_top_EQUIV_RTL = $(filter-out $(call equiv_files,pse_slice),$(call equiv_files,pse_top)) rtl/pse_slice.sv
pse_top_EQUIV_BOXES := --blackbox pse_slice
pse_top_EQUIV_LIBS := $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

# the level's routed netlist without its scan outputs, or the synthesized one
# that LEVEL_EQUIV_NETLIST names, whose scan outputs are tied low as in the RTL
equiv_netlist_in = $(if $($1_EQUIV_NETLIST),cp $($1_EQUIV_NETLIST) $2,$(call equiv_strip_scan_out,$(BUILD)/$1/final.v,$2))
equiv_strip_scan_out = perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^(\s*)output\s+(\[\d+:\d+\]\s+)scan_out;/$$1wire $$2scan_out;/m' $1 > $2

# $(call equivalence,LEVEL)
# a level whose RTL instantiates clock gate cells sets LEVEL_EQUIV_GATES, so
# that the reference reads the sequential library that holds them
define equivalence
$($1_SHORT)-equiv: $(or $($1_EQUIV_NETLIST),$(BUILD)/$1/final.odb)
	rm -rf $(BUILD)/$1/equiv
	mkdir -p $(BUILD)/$1/equiv/in
	$(SYNTHESIS) ref --top $(call level_design,$1) $(foreach lib,$($1_EQUIV_LIBS),--lib $(lib)) $(if $($1_EQUIV_BOXES)$($1_EQUIV_GATES),--lib $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)) $($1_EQUIV_BOXES) $(if $($1_EQUIV_NETLIST),,--remove-port scan_out) \
	$(foreach define,$($1_EQUIV_DEFINES),-D $(define)) --findings $(BUILD)/$1/equiv/ref.findings -o $(BUILD)/$1/equiv/in/ref.v $$($1_EQUIV_RTL) > $(BUILD)/$1/equiv/ref.log 2>&1
	$$(call equiv_netlist_in,$1,$(BUILD)/$1/equiv/in/net.v)
	$(if $($1_EQUIV_BOXES),perl -0pi -e 's/\.scan_in\((?:[^()]|\([^()]*\))*\)/.scan_in(8\x27b0)/g' $(BUILD)/$1/equiv/in/ref.v $(BUILD)/$1/equiv/in/net.v)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(call level_design,$1)'" \
	    "verilog_design2_top: '$(call level_design,$1)'" \
	    "liberty_files: [$$(subst $$(equiv_space),$$(equiv_comma) ,$$(patsubst %,'%',$(EQUIV_CELL_LIBS) $($1_EQUIV_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    "budget_wall_s: 1800" \
	    "threads: $(THREADS)" > $(BUILD)/$1/equiv/job.yaml
	cd $$$$(realpath $(BUILD)/$1/equiv) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	grep -i verdict run.log | tail -1; echo "equivalence of $1: exit $$$$status"; exit $$$$status
.PHONY: $($1_SHORT)-equiv
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence,$(level))))

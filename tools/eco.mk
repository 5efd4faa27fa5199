ECO := $(BUILD)/eco
SLICE_ECO := $(BUILD)/pse_slice_eco
TOP_ECO := $(BUILD)/pse_top_eco
ECO_RTL_PATCHES := eco/tie_break.patch eco/loss_flag.patch
ECO_TB_PATCH := eco/tb.patch
pse_slice_eco_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pse_slice_eco.json"))["files"]))')

.PHONY: slice-eco slice-eco-equiv slice-eco-signoff top-eco top-eco-signoff eco-help

eco-help:
	@echo "ECO revision targets:"
	@echo "  slice-eco          the patch on the routed slice: database, DEF, GDS and a timing view for each corner"
	@echo "  slice-eco-equiv    equivalence of the ECO slice's netlist with the patched RTL"
	@echo "  top-eco            the top's GDS with the ECO slice"
	@echo "  slice-eco-signoff, top-eco-signoff   sign-off of the ECO revision at each level"

# patched copies of the RTL and the testbench
$(ECO)/stamps/rtl: STAMP_WORDS = "$(ECO_RTL_PATCHES)"
$(ECO)/stamps/rtl: $(wildcard rtl/*.sv) $(ECO_RTL_PATCHES) FORCE
	$(stamp)

$(ECO)/rtl.done: $(ECO)/stamps/rtl
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp rtl/*.sv $(ECO)/rtl/
	for patch in $(ECO_RTL_PATCHES); do patch -p1 -s -N -d $(ECO) < $$patch; done
	touch $@

$(pse_slice_eco_RTL): $(ECO)/rtl.done ;

$(ECO)/tb.done: $(wildcard tb/*.sv) $(ECO_TB_PATCH)
	rm -rf $(ECO)/tb
	mkdir -p $(ECO)/tb
	cp tb/*.sv $(ECO)/tb/
	patch -p1 -s -N -d $(ECO) < $(ECO_TB_PATCH)
	touch $@

# synthesis of the patched slice, with the base revision's script and settings
$(ECO)/stamps/synth: STAMP_WORDS = "$(SYNTHESIS_VERSION)" "$(pse_slice_PARAMETERS)" "$(pse_slice_SYNTH_FLAVORS)" "$(pse_slice_MACROS)" "$(THREADS)"
$(ECO)/stamps/synth: $(pse_slice_eco_RTL) $(pse_slice_SYNTH_SDC) tools/synth.tcl flow/common/platform.tcl FORCE
	$(stamp)

$(ECO)/synth.v: $(ECO)/stamps/synth
	@mkdir -p $(ECO)/logs
	@echo "synthesis of the ECO slice"
	DESIGN=pse_slice RTL_FILES="$(pse_slice_eco_RTL)" SDC_FILE=$(pse_slice_SYNTH_SDC) MACROS="$(pse_slice_MACROS)" \
	PARAMETERS="$(pse_slice_PARAMETERS)" SYNTH_FLAVORS="$(pse_slice_SYNTH_FLAVORS)" \
	$(call synthesize,$(ECO),$(ECO)/logs/synth.log)

# the patch: base cells removed, new cells and moved pins, by the solver of
# the layout tool on the two synthesized netlists
$(ECO)/patch.txt: $(BUILD)/pse_slice/synth.v $(ECO)/synth.v tools/eco_patch.tcl flow/common/platform.tcl
	@mkdir -p $(ECO)/logs
	PATCH_FILE=$@ BASE_NETLIST=$(BUILD)/pse_slice/synth.v NEW_NETLIST=$(ECO)/synth.v DESIGN=pse_slice \
	MACROS="$(pse_slice_MACROS)" $(LAYOUT) -exit -no_splash -threads $(THREADS) tools/eco_patch.tcl > $(ECO)/logs/patch.log 2>&1
	@tail -1 $(ECO)/logs/patch.log

# the ECO stage on the base revision's routed slice
$(SLICE_ECO)/final.odb: $(BUILD)/pse_slice/final.odb $(ECO)/patch.txt flow/pse_slice/eco.tcl flow/pse_slice/setup.tcl \
		$(FLOW_LIBRARY) tools/layout.tcl $(pse_slice_SDC)
	@mkdir -p $(SLICE_ECO)/logs
	@echo "ECO of pse_slice"
	BUILD_DIR=$(SLICE_ECO) BASE_DIR=$(BUILD)/pse_slice PATCH_FILE=$(ECO)/patch.txt \
	$(call layout,flow/pse_slice/eco.tcl,$(SLICE_ECO)/logs/eco.log)
	@cat $(SLICE_ECO)/reports/eco.figures $(SLICE_ECO)/reports/eco.reserve

$(SLICE_ECO)/final.def $(SLICE_ECO)/final.v $(SLICE_ECO)/layout_files.txt $(SLICE_ECO)/views/pse_slice.lef \
	$(SLICE_ECO)/views/pse_slice_scan.txt: $(SLICE_ECO)/final.odb ;

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.odb flow/common/merge_gds.py
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(SLICE_ECO)/final.def \
	-rd file_list=$(SLICE_ECO)/layout_files.txt -rd gds_file=$@ > $(SLICE_ECO)/logs/gds.log 2>&1

$(SLICE_ECO)/views/pse_slice_%.lib: $(SLICE_ECO)/final.odb flow/pse_slice/view.tcl tools/layout.tcl
	CORNER=$* BUILD_DIR=$(SLICE_ECO) $(call layout,flow/pse_slice/view.tcl,$(SLICE_ECO)/logs/view_$*.log)

slice-eco: $(SLICE_ECO)/final.gds $(foreach corner,$(CORNERS),$(SLICE_ECO)/views/pse_slice_$(corner).lib)

# equivalence of the ECO netlist with the patched RTL; the checker refuses a
# path through a link and inputs in its working folder, and the scan outputs
# leave both designs, since the scan chains are compared in no mode
ECO_EQUIV := $(shell realpath -m $(BUILD))/eco/equiv
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach vt,LVT SLVT,$(foreach kind,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
	$(ECO_LIB_DIR)/fakeregfile_128x64.lib
eco_comma := ,
eco_space := $(subst ,, )

slice-eco-equiv: $(SLICE_ECO)/final.odb $(ECO)/rtl.done
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	$(SYNTHESIS) ref --top pse_slice --lib $(ECO_LIB_DIR)/fakeregfile_128x64.lib --remove-port scan_out \
	--findings $(ECO_EQUIV)/ref.findings -o $(ECO_EQUIV)/in/ref.v $(pse_slice_eco_RTL) > $(ECO_EQUIV)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^(\s*)output\s+(\[\d+:\d+\]\s+)scan_out;/$$1wire $$2scan_out;/m' \
	$(SLICE_ECO)/final.v > $(ECO_EQUIV)/in/net.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'pse_slice'" \
	    "verilog_design2_top: 'pse_slice'" \
	    "liberty_files: [$(subst $(eco_space),$(eco_comma) ,$(patsubst %,'%',$(ECO_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    "budget_wall_s: 3600" \
	    "threads: $(THREADS)" > $(ECO_EQUIV)/job.yaml
	cd $(ECO_EQUIV) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep Verdict run.log | tail -1; exit $$status

# the top keeps its routed database and takes the ECO slice's abstract and GDS
$(TOP_ECO)/layout_files.txt: $(BUILD)/pse_top/final.odb $(SLICE_ECO)/final.gds $(SLICE_ECO)/views/pse_slice.lef
	@mkdir -p $(TOP_ECO)/logs
	sed -e 's#^lef .*/pse_slice\.lef$$#lef $(abspath $(SLICE_ECO))/views/pse_slice.lef#' \
	    -e 's#^gds .*/final\.gds$$#gds $(abspath $(SLICE_ECO))/final.gds#' \
	    $(BUILD)/pse_top/layout_files.txt > $@
	grep -q '^lef $(abspath $(SLICE_ECO))/views/pse_slice.lef$$' $@
	grep -q '^gds $(abspath $(SLICE_ECO))/final.gds$$' $@

$(TOP_ECO)/final.def: $(BUILD)/pse_top/final.odb
	@mkdir -p $(TOP_ECO)
	cp $(BUILD)/pse_top/final.def $@

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(TOP_ECO)/layout_files.txt flow/common/merge_gds.py
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(TOP_ECO)/final.def \
	-rd file_list=$(TOP_ECO)/layout_files.txt -rd gds_file=$@ > $(TOP_ECO)/logs/gds.log 2>&1

top-eco: $(TOP_ECO)/final.gds slice-eco

# sign-off of the ECO revision; the bench needs the patched testbench
slice-eco-signoff: slice-eco $(ECO)/synth.v $(ECO)/rtl.done $(ECO)/tb.done
	$(SIGNOFF) run signoff/pse_slice_eco.toml -j $(THREADS)

top-eco-signoff: top-eco $(ECO)/rtl.done $(ECO)/tb.done
	$(SIGNOFF) run signoff/pse_top_eco.toml -j $(THREADS)

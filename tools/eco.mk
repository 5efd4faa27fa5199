ECO := $(BUILD)/eco
SLICE_ECO := $(BUILD)/pse_slice_eco
TOP_ECO := $(BUILD)/pse_top_eco
pse_slice_eco_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pse_slice_eco.json"))["files"]))')

# each change alone and both together, the revision that ships; the patches
# apply in this order
ECO_VARIANTS := tie_break loss_flag
ECO_PATCHES_both := eco/tie_break.patch eco/loss_flag.patch
ECO_PATCHES_tie_break := eco/tie_break.patch
ECO_PATCHES_loss_flag := eco/loss_flag.patch

# the routed base slice and its netlist; ECO_BASE_RULES= takes them as they
# stand, so that no rule of theirs can start a rebuild
ECO_BASE_RULES ?= yes
eco_base = $(if $(ECO_BASE_RULES),$1)

# share of the slice's routed cells that an ECO may add or move, in percent
ECO_CELL_LIMIT_PCT := 2.0

.PHONY: slice-eco slice-eco-equiv top-eco eco-variants eco-help

eco-help:
	@echo "ECO revision targets:"
	@echo "  slice-eco          the patch on the routed slice: database, DEF, GDS and a timing view for each corner"
	@echo "  slice-eco-equiv    equivalence of the ECO slice's netlist with the patched RTL"
	@echo "  top-eco            the top's GDS with the ECO slice"
	@echo "  (sign-off of the ECO revision: signoff-pse_slice_eco, signoff-pse_top_eco)"
	@echo "  slice-eco-VARIANT, slice-eco-equiv-VARIANT   one change alone, VARIANT in $(ECO_VARIANTS)"
	@echo "  eco-variants       both single changes built and proved, one line each"

# $(call eco_variant,VARIANT,ECO FOLDER,LAYOUT FOLDER,TARGET SUFFIX)
# patched RTL, synthesis with the base revision's script and settings, the
# patch against the base netlist, the ECO stage on the routed base slice and
# the equivalence of its netlist with the patched RTL
# $(call patched_rtl,FOLDER,PATCHES)
# the RTL in FOLDER/rtl with the patches applied in their order
define patched_rtl
$1/stamps/rtl: STAMP_WORDS = "$2"
$1/stamps/rtl: $(wildcard rtl/*.sv) $2 FORCE
	$$(stamp)

$1/rtl.done: $1/stamps/rtl
	rm -rf $1/rtl
	mkdir -p $1/rtl
	cp rtl/*.sv $1/rtl/
	for patch in $2; do patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $1 < $$$$patch; done
	touch $$@
endef

define eco_variant
$1_ECO_RTL := $(patsubst $(ECO)/%,$2/%,$(pse_slice_eco_RTL))
$$(eval $$(call patched_rtl,$2,$(ECO_PATCHES_$1)))
$$($1_ECO_RTL): $2/rtl.done ;

$2/stamps/synth: STAMP_WORDS = "$$(SYNTHESIS_VERSION)" "$(pse_slice_PARAMETERS)" "$(pse_slice_SYNTH_FLAVORS)" "$(pse_slice_MACROS)" "$$(THREADS)"
$2/stamps/synth: $$($1_ECO_RTL) $(pse_slice_SYNTH_SDC) tools/synth.tcl flow/common/platform.tcl FORCE
	$$(stamp)

$2/synth.v: $2/stamps/synth
	@mkdir -p $2/logs
	@echo "synthesis of the ECO slice ($1)"
	DESIGN=pse_slice RTL_FILES="$$($1_ECO_RTL)" SDC_FILE=$(pse_slice_SYNTH_SDC) MACROS="$(pse_slice_MACROS)" \
	PARAMETERS="$(pse_slice_PARAMETERS)" SYNTH_FLAVORS="$(pse_slice_SYNTH_FLAVORS)" \
	$$(call synthesize,$2,$2/logs/synth.log)

# the patch: base cells removed, new cells and moved pins, by the solver of
# the layout tool on the two synthesized netlists
$2/patch.txt: $(call eco_base,$(BUILD)/pse_slice/synth.v) $2/synth.v tools/eco_patch.tcl flow/common/platform.tcl
	@mkdir -p $2/logs
	PATCH_FILE=$$@ BASE_NETLIST=$(BUILD)/pse_slice/synth.v NEW_NETLIST=$2/synth.v DESIGN=pse_slice \
	MACROS="$(pse_slice_MACROS)" $(LAYOUT) -exit -no_splash -threads $$(THREADS) tools/eco_patch.tcl > $2/logs/patch.log 2>&1
	@tail -1 $2/logs/patch.log

$3/final.odb: $(call eco_base,$(BUILD)/pse_slice/final.odb) $2/patch.txt flow/pse_slice/eco.tcl flow/pse_slice/eco_netlist.tcl flow/pse_slice/setup.tcl \
		$(FLOW_LIBRARY) tools/layout.tcl $(pse_slice_SDC)
	@mkdir -p $3/logs
	@echo "ECO of pse_slice ($1)"
	BUILD_DIR=$3 BASE_DIR=$(BUILD)/pse_slice PATCH_FILE=$2/patch.txt \
	$$(call layout,flow/pse_slice/eco.tcl,$3/logs/eco.log)
	@cat $3/reports/eco.figures $3/reports/eco.reserve

$3/final.def $3/final.v $3/layout_files.txt $3/views/pse_slice.lef $3/views/pse_slice_scan.txt \
	$3/reports/eco.figures $3/reports/eco.flops: $3/final.odb ;

# the checker refuses a path through a link and inputs in its working folder,
# and the scan outputs leave both designs, since the scan chains are compared
# in no mode; the exit status is the verdict
slice-eco-equiv$4: $3/final.odb $2/rtl.done
	rm -rf $(abspath $2)/equiv
	mkdir -p $(abspath $2)/equiv/in
	$(SYNTHESIS) ref --top pse_slice --lib $(ECO_LIB_DIR)/fakeregfile_128x64.lib --remove-port scan_out \
	--findings $2/equiv/ref.findings -o $2/equiv/in/ref.v $$($1_ECO_RTL) > $2/equiv/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^(\s*)output\s+(\[\d+:\d+\]\s+)scan_out;/$$$$1wire $$$$2scan_out;/m' \
	$3/final.v > $2/equiv/in/net.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'pse_slice'" \
	    "verilog_design2_top: 'pse_slice'" \
	    "liberty_files: [$$(subst $$(eco_space),$$(eco_comma) ,$$(patsubst %,'%',$$(ECO_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    "budget_wall_s: 3600" \
	    "threads: $$(THREADS)" > $2/equiv/job.yaml
	cd $(shell realpath -m $2)/equiv && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	echo $$$$status > exit_status; grep Verdict run.log | tail -1; exit $$$$status

.PHONY: slice-eco-equiv$4
endef

ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach vt,LVT SLVT,$(foreach kind,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
	$(ECO_LIB_DIR)/fakeregfile_128x64.lib
eco_comma := ,
eco_space := $(subst ,, )

$(eval $(call eco_variant,both,$(ECO),$(SLICE_ECO),))
$(foreach variant,$(ECO_VARIANTS),$(eval $(call eco_variant,$(variant),$(BUILD)/eco_$(variant),$(BUILD)/pse_slice_eco_$(variant),-$(variant))))

$(foreach variant,$(ECO_VARIANTS),$(eval slice-eco-$(variant): $(BUILD)/pse_slice_eco_$(variant)/final.odb))
.PHONY: $(foreach variant,$(ECO_VARIANTS),slice-eco-$(variant))

# the revision that ships: GDS and a timing view for each corner
$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.odb flow/common/merge_gds.py
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(SLICE_ECO)/final.def \
	-rd file_list=$(SLICE_ECO)/layout_files.txt -rd gds_file=$@ > $(SLICE_ECO)/logs/gds.log 2>&1

$(SLICE_ECO)/views/pse_slice_%.lib: $(SLICE_ECO)/final.odb flow/pse_slice/view.tcl tools/layout.tcl
	CORNER=$* BUILD_DIR=$(SLICE_ECO) $(call layout,flow/pse_slice/view.tcl,$(SLICE_ECO)/logs/view_$*.log)

slice-eco: $(SLICE_ECO)/final.gds $(foreach corner,$(CORNERS),$(SLICE_ECO)/views/pse_slice_$(corner).lib)

# Each change alone on the routed base, built and proved, with one line of
# figures. A variant fails on a build or proof that fails, cells added and
# moved over the limit, negative setup or hold slack at the stage, a router
# violation, a new flop outside the chains or a figure that is missing.
eco-variants:
	@failed=0; \
	for variant in $(ECO_VARIANTS); do \
	    folder=$(BUILD)/eco_$$variant; \
	    layout=$(BUILD)/pse_slice_eco_$$variant; \
	    mkdir -p $$folder/logs; \
	    if ! $(MAKE) --no-print-directory slice-eco-$$variant slice-eco-equiv-$$variant > $$folder/logs/variant.log 2>&1; then \
	        echo "$$variant: FAIL, the build or the proof failed ($$folder/logs/variant.log)"; \
	        failed=1; \
	        continue; \
	    fi; \
	    awk -v variant=$$variant -v limit=$(ECO_CELL_LIMIT_PCT) -v proof="$$(cat $$folder/equiv/exit_status)" ' \
	        { figure[$$1] = $$2 } \
	        END { \
	            count = split("base_cells cells_added cells_moved cells_resized cells_removed added_or_moved_pct new_flops new_flop_chains new_flop_leaves new_flops_unchained setup_slow_ps hold_fast_ps router_violations", keys, " "); \
	            for (i = 1; i <= count; i++) if (!(keys[i] in figure)) { print variant ": FAIL, no " keys[i] " in the stage figures"; exit 1 } \
	            for (i = 1; i <= count; i++) if (keys[i] != "new_flop_chains" && figure[keys[i]] !~ /^[-+]?[0-9]+(\.[0-9]+)?$$/) { print variant ": FAIL, " keys[i] " is no number: " figure[keys[i]]; exit 1 } \
	            misses = ""; \
	            if (figure["added_or_moved_pct"] + 0 > limit + 0) misses = misses " cells"; \
	            if (figure["setup_slow_ps"] + 0 < 0) misses = misses " setup"; \
	            if (figure["hold_fast_ps"] + 0 < 0) misses = misses " hold"; \
	            if (figure["router_violations"] + 0 != 0) misses = misses " routing"; \
	            if (figure["new_flops_unchained"] + 0 != 0) misses = misses " chains"; \
	            if (proof != "0") misses = misses " equivalence"; \
	            printf "%s: %s, cells %d added, %d moved, %d resized, %d removed (%.2f%% of %d), new flops %d on chains %s and %d clock leaves, setup %+.1f ps (slow), hold %+.1f ps (fast), router violations %d, %s\n", \
	                variant, (misses == "" ? "PASS" : "FAIL" misses), figure["cells_added"], figure["cells_moved"], figure["cells_resized"], \
	                figure["cells_removed"], figure["added_or_moved_pct"], figure["base_cells"], figure["new_flops"], figure["new_flop_chains"], \
	                figure["new_flop_leaves"], figure["setup_slow_ps"], figure["hold_fast_ps"], figure["router_violations"], \
	                (proof == "0" ? "equivalent" : "not proved equivalent"); \
	            exit (misses != "") \
	        }' $$layout/reports/eco.figures || failed=1; \
	done; \
	exit $$failed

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

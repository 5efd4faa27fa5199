# release 1.3: the base revision laid out again with spare cells at both
# levels, and the ECO revision made on it as a change of metal and vias alone

# the tie-break's comparison logic, held inert: the tie-break without its
# status bit, synthesized with the base revision's script, with every mark
# register's loads behind a gate that holds the mark clear
INERT := $(BUILD)/inert

$(INERT)/inert.patch: eco/tie_break.patch spare/inert_patch.py
	@mkdir -p $(@D)
	$(PYTHON) spare/inert_patch.py < $< > $@

# $(call inert_netlist,FOLDER,PATCHES)
define inert_netlist
$$(eval $$(call patched_rtl,$1,$2))
$(patsubst $(ECO)/%,$1/%,$(pse_slice_eco_RTL)): $1/rtl.done ;

$1/stamps/synth: STAMP_WORDS = "$$(SYNTHESIS_VERSION)" "$(pse_slice_PARAMETERS)" "$(pse_slice_SYNTH_FLAVORS)" "$(pse_slice_MACROS)" "$$(THREADS)"
$1/stamps/synth: $(patsubst $(ECO)/%,$1/%,$(pse_slice_eco_RTL)) $(pse_slice_SYNTH_SDC) tools/synth.tcl flow/common/platform.tcl FORCE
	$$(stamp)

$1/synth.v: $1/stamps/synth
	@mkdir -p $1/logs
	@echo "synthesis of $1"
	DESIGN=pse_slice RTL_FILES="$(patsubst $(ECO)/%,$1/%,$(pse_slice_eco_RTL))" SDC_FILE=$(pse_slice_SYNTH_SDC) MACROS="$(pse_slice_MACROS)" \
	PARAMETERS="$(pse_slice_PARAMETERS)" SYNTH_FLAVORS="$(pse_slice_SYNTH_FLAVORS)" \
	$$(call synthesize,$1,$1/logs/synth.log)

$1/masked.v: $1/synth.v flow/pse_slice/inert.tcl flow/common/platform.tcl
	INERT_NETLIST=$$< MASKED_NETLIST=$$@ MACROS="$(pse_slice_MACROS)" $$(call layout,flow/pse_slice/inert.tcl,$1/logs/mask.log)
	@tail -1 $1/logs/mask.log
endef

# the spare base's netlist, and the loss flag beside the inert tie-break,
# which the loss flag alone is patched to
$(eval $(call inert_netlist,$(INERT),$(INERT)/inert.patch))
$(eval $(call inert_netlist,$(INERT)_loss_flag,$(INERT)/inert.patch eco/loss_flag.patch))

# The metal-only change first takes the gates off the mark registers' loads,
# so the patch of each revision that holds the tie-break counts from the
# netlist before the gates; the loss flag alone keeps them, and is patched
# to the loss flag beside the inert tie-break
INERT_PATCH_FROM_both := $(INERT)/synth.v
INERT_PATCH_FROM_tie_break := $(INERT)/synth.v
INERT_PATCH_FROM_loss_flag := $(INERT)/masked.v
INERT_PATCH_TO_both := $(ECO)/synth.v
INERT_PATCH_TO_tie_break := $(BUILD)/eco_tie_break/synth.v
INERT_PATCH_TO_loss_flag := $(INERT)_loss_flag/masked.v

# $(call inert_patch,VARIANT)
define inert_patch
$(INERT)/patch_$1.txt: $(INERT_PATCH_FROM_$1) $(INERT)/masked.v $(INERT_PATCH_TO_$1) tools/eco_patch.tcl flow/common/platform.tcl
	PATCH_FILE=$$@ BASE_NETLIST=$(INERT_PATCH_FROM_$1) NEW_NETLIST=$(INERT_PATCH_TO_$1) DESIGN=pse_slice \
	MACROS="$(pse_slice_MACROS)" $(LAYOUT) -exit -no_splash -threads $$(THREADS) tools/eco_patch.tcl > $(INERT)/logs/patch_$1.log 2>&1
	@tail -1 $(INERT)/logs/patch_$1.log
endef
$(foreach variant,both tie_break loss_flag,$(eval $(call inert_patch,$(variant))))

# slice, from the base revision's netlist
LEVELS += pse_slice_spare
pse_slice_spare_SHORT := slice-spare
pse_slice_spare_DESIGN := pse_slice
pse_slice_spare_FLOW := pse_slice
pse_slice_spare_ENV := PSE_SPARE=1 SPARE_HELD_PATCH=$(INERT)/patch_both.txt
pse_slice_spare_SYNTH_FROM := $(INERT)/masked.v
pse_slice_spare_RTL := $(pse_slice_RTL)
pse_slice_spare_MACROS := $(pse_slice_MACROS)
pse_slice_spare_PARAMETERS := $(pse_slice_PARAMETERS)
pse_slice_spare_SYNTH_SDC := $(pse_slice_SYNTH_SDC)
pse_slice_spare_SDC := $(pse_slice_SDC)
pse_slice_spare_STAGES := $(pse_slice_STAGES)
SPARE_SLICE_INPUTS := flow/pse_slice/spare.tcl flow/pse_slice/spare_pool.tcl flow/spare/spares.tcl $(INERT)/patch_both.txt
$(foreach stage,$(pse_slice_spare_STAGES),$(eval pse_slice_spare_$(stage)_INPUTS := $(SPARE_SLICE_INPUTS)))
pse_slice_spare_EQUIV_RTL = $(pse_slice_EQUIV_RTL)
pse_slice_spare_EQUIV_LIBS := $(pse_slice_EQUIV_LIBS)

$(BUILD)/pse_slice_spare/views/pse_slice.lef $(BUILD)/pse_slice_spare/views/pse_slice_scan.txt: $(BUILD)/pse_slice_spare/final.odb ;

slice-spare-early: $(BUILD)/pse_slice_spare/place.odb
	$(SIGNOFF) run signoff/pse_slice_spare.toml --early $(BUILD)/pse_slice_spare/place.def

slice-spare-check: $(BUILD)/pse_slice_spare/place.odb
	DEF_FILE=$(BUILD)/pse_slice_spare/place.def $(OPENROAD) -exit -no_splash flow/checks/pse_slice_targets.tcl

# top, from the base revision's netlist, with the spare slice's views
LEVELS += pse_top_spare
pse_top_spare_SHORT := top-spare
pse_top_spare_DESIGN := pse_top
pse_top_spare_FLOW := pse_top
pse_top_spare_ENV := PSE_SPARE=1
pse_top_spare_SYNTH_FROM := $(BUILD)/pse_top/synth.v
pse_top_spare_RTL = $(pse_top_RTL)
pse_top_spare_BLACKBOXES := $(pse_top_BLACKBOXES)
pse_top_spare_MACROS := $(pse_top_MACROS)
pse_top_spare_PARAMETERS := $(pse_top_PARAMETERS)
pse_top_spare_SYNTH_SDC := $(pse_top_SYNTH_SDC)
pse_top_spare_SDC := $(pse_top_SDC)
pse_top_spare_STAGES := $(pse_top_STAGES)
pse_top_spare_EQUIV_RTL = $(pse_top_EQUIV_RTL)
pse_top_spare_EQUIV_BOXES := $(pse_top_EQUIV_BOXES)
pse_top_spare_EQUIV_LIBS := $(pse_top_EQUIV_LIBS)

SPARE_SLICE_VIEWS := $(BUILD)/pse_slice_spare/views
SPARE_SLICE_GDS := $(BUILD)/pse_slice_spare/final.gds
$(BUILD)/pse_top_spare/%.odb $(BUILD)/pse_top_spare/views/%.lib: export SLICE_VIEWS := $(SPARE_SLICE_VIEWS)
$(BUILD)/pse_top_spare/%.odb $(BUILD)/pse_top_spare/views/%.lib: export SLICE_GDS := $(SPARE_SLICE_GDS)
$(foreach stage,$(pse_top_spare_STAGES),$(eval pse_top_spare_$(stage)_INPUTS := flow/pse_top/spare.tcl flow/spare/spares.tcl \
	$(SPARE_SLICE_VIEWS)/pse_slice.lef $(foreach corner,slow fast,$(SPARE_SLICE_VIEWS)/pse_slice_$(corner).lib)))
pse_top_spare_pins_INPUTS += flow/pse_top/pins_1_0.txt
pse_top_spare_power_INPUTS += flow/pse_top/bumps.tcl
pse_top_spare_place_INPUTS += flow/pse_top/scan.tcl $(SPARE_SLICE_VIEWS)/pse_slice_scan.txt
$(BUILD)/pse_top_spare/final.gds: $(SPARE_SLICE_GDS)

top-spare-early: $(BUILD)/pse_top_spare/place.odb
	$(SIGNOFF) run signoff/pse_top_spare.toml --early $(BUILD)/pse_top_spare/place.def

# both levels proved equal to the frozen RTL
$(foreach level,pse_slice_spare pse_top_spare,$(eval $(call equivalence,$(level))))

.PHONY: slice-spare-early slice-spare-check top-spare-early

# the metal-only ECO revision on the routed spare slice, both changes and
# each alone; the changes that hold the tie-break first connect the marks
SLICE_METAL := $(BUILD)/pse_slice_metal
METAL_UNMASK_both := 1
METAL_UNMASK_tie_break := 1
METAL_UNMASK_loss_flag := 0

# $(call metal_stage,VARIANT,PATCH FOLDER,LAYOUT FOLDER,TARGET SUFFIX)
define metal_stage
$3/final.odb: $(BUILD)/pse_slice_spare/final.odb $2/patch.txt flow/pse_slice/metal.tcl flow/pse_slice/eco_netlist.tcl \
		flow/pse_slice/setup.tcl $(FLOW_LIBRARY) tools/layout.tcl $(pse_slice_SDC) $(SPARE_SLICE_INPUTS)
	@mkdir -p $3/logs
	@echo "metal-only ECO of pse_slice ($1)"
	BUILD_DIR=$3 BASE_DIR=$(BUILD)/pse_slice_spare PATCH_FILE=$2/patch.txt METAL_UNMASK=$(METAL_UNMASK_$1) $(pse_slice_spare_ENV) \
	$$(call layout,flow/pse_slice/metal.tcl,$3/logs/metal.log)
	@cat $3/reports/metal.figures

$3/final.def $3/final.v $3/layout_files.txt $3/views/pse_slice.lef $3/views/pse_slice_scan.txt \
	$3/reports/metal.figures $3/reports/metal.flops $3/reports/metal.registers: $3/final.odb ;

slice-metal$4: $3/final.odb
.PHONY: slice-metal$4
endef

$(eval $(call metal_stage,both,$(METAL),$(SLICE_METAL),-layout))
$(foreach variant,tie_break loss_flag,$(eval $(call metal_stage,$(variant),$(BUILD)/metal_$(variant),$(SLICE_METAL)_$(variant),-$(variant))))

# $(call metal_slice_views,LAYOUT FOLDER,TARGET)
define metal_slice_views
$1/final.gds: $1/final.odb flow/common/merge_gds.py
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$1/final.def \
	-rd file_list=$1/layout_files.txt -rd gds_file=$$@ > $1/logs/gds.log 2>&1

$1/views/pse_slice_%.lib: $1/final.odb flow/pse_slice/view.tcl tools/layout.tcl
	CORNER=$$* BUILD_DIR=$1 $(pse_slice_spare_ENV) $$(call layout,flow/pse_slice/view.tcl,$1/logs/view_$$*.log)

$2: $1/final.gds $(foreach corner,$(CORNERS),$1/views/pse_slice_$(corner).lib)
.PHONY: $2
endef

$(eval $(call metal_slice_views,$(SLICE_METAL),slice-metal))
$(foreach variant,tie_break loss_flag,$(eval $(call metal_slice_views,$(SLICE_METAL)_$(variant),slice-metal-$(variant)-views)))

# equivalence of the metal revision's netlists with the ECO revision's RTL
pse_slice_metal_SHORT := slice-metal
pse_slice_metal_DESIGN := pse_slice
pse_slice_metal_EQUIV_RTL = $(pse_slice_eco_RTL)
pse_slice_metal_EQUIV_LIBS := $(pse_slice_EQUIV_LIBS)
$(eval $(call equivalence,pse_slice_metal))

# the top keeps the spare top's routed database and takes the metal slice's
# abstract and GDS
TOP_METAL := $(BUILD)/pse_top_metal

# $(call metal_top,TOP FOLDER,SLICE FOLDER,TARGET,SLICE TARGET)
define metal_top
$1/layout_files.txt: $(BUILD)/pse_top_spare/final.odb $2/final.gds $2/views/pse_slice.lef
	@mkdir -p $1/logs
	sed -e 's#^lef .*/pse_slice\.lef$$$$#lef $(abspath $2)/views/pse_slice.lef#' \
	    -e 's#^gds .*/final\.gds$$$$#gds $(abspath $2)/final.gds#' \
	    $(BUILD)/pse_top_spare/layout_files.txt > $$@
	grep -q '^lef $(abspath $2)/views/pse_slice.lef$$$$' $$@
	grep -q '^gds $(abspath $2)/final.gds$$$$' $$@

$1/final.def: $(BUILD)/pse_top_spare/final.odb
	@mkdir -p $1
	cp $(BUILD)/pse_top_spare/final.def $$@

$1/final.gds: $1/final.def $1/layout_files.txt flow/common/merge_gds.py
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$1/final.def \
	-rd file_list=$1/layout_files.txt -rd gds_file=$$@ > $1/logs/gds.log 2>&1

$3: $1/final.gds $4
.PHONY: $3
endef

$(eval $(call metal_top,$(TOP_METAL),$(SLICE_METAL),top-metal,slice-metal))
$(foreach variant,tie_break loss_flag,$(eval $(call metal_top,$(TOP_METAL)_$(variant),$(SLICE_METAL)_$(variant),top-metal-$(variant),slice-metal-$(variant)-views)))

# each change alone as a metal-only change on the spare base, built and
# proved equal to its RTL, with one line of figures; a variant fails on a
# build or proof that fails, a cell of the spare base added, removed, moved
# or resized, negative setup or hold slack at the stage, a router violation,
# a spare flop off the chains or a figure that is missing
$(foreach variant,tie_break loss_flag,$(eval pse_slice_metal_$(variant)_SHORT := slice-metal-$(variant)) \
	$(eval pse_slice_metal_$(variant)_DESIGN := pse_slice) \
	$(eval pse_slice_metal_$(variant)_EQUIV_RTL = $$($(variant)_ECO_RTL)) \
	$(eval pse_slice_metal_$(variant)_EQUIV_LIBS := $(pse_slice_EQUIV_LIBS)) \
	$(eval $(call equivalence,pse_slice_metal_$(variant))))

metal-variants:
	@failed=0; \
	for variant in tie_break loss_flag; do \
	    layout=$(SLICE_METAL)_$$variant; \
	    mkdir -p $$layout/logs; \
	    if ! $(MAKE) --no-print-directory slice-metal-$$variant slice-metal-$$variant-equiv > $$layout/logs/variant.log 2>&1; then \
	        echo "$$variant: FAIL, the build or the proof failed ($$layout/logs/variant.log)"; \
	        failed=1; \
	        continue; \
	    fi; \
	    awk -v variant=$$variant ' \
	        { figure[$$1] = $$2 } \
	        END { \
	            count = split("base_cells cells_added cells_removed cells_changed spares_used spare_flops_used spare_flops_unchained registers_connected registers_unchained nets_rerouted setup_slow_ps hold_fast_ps router_violations", keys, " "); \
	            for (i = 1; i <= count; i++) if (!(keys[i] in figure)) { print variant ": FAIL, no " keys[i] " in the stage figures"; exit 1 } \
	            for (i = 1; i <= count; i++) if (figure[keys[i]] !~ /^[-+]?[0-9]+(\.[0-9]+)?$$/) { print variant ": FAIL, " keys[i] " is no number: " figure[keys[i]]; exit 1 } \
	            misses = ""; \
	            if (figure["cells_added"] + figure["cells_removed"] + figure["cells_changed"] != 0) misses = misses " cells"; \
	            if (figure["setup_slow_ps"] + 0 < 0) misses = misses " setup"; \
	            if (figure["hold_fast_ps"] + 0 < 0) misses = misses " hold"; \
	            if (figure["router_violations"] + 0 != 0) misses = misses " routing"; \
	            if (figure["spare_flops_unchained"] + figure["registers_unchained"] != 0) misses = misses " chains"; \
	            printf "%s: %s, cells of the spare base %d added, %d removed, %d moved or resized (of %d), spares used %d (%d flops), registers connected %d, nets routed again %d, setup %+.1f ps (slow), hold %+.1f ps (fast), router violations %d, equivalent\n", \
	                variant, (misses == "" ? "PASS" : "FAIL" misses), figure["cells_added"], figure["cells_removed"], figure["cells_changed"], \
	                figure["base_cells"], figure["spares_used"], figure["spare_flops_used"], figure["registers_connected"], figure["nets_rerouted"], \
	                figure["setup_slow_ps"], figure["hold_fast_ps"], figure["router_violations"]; \
	            exit (misses != "") \
	        }' $$layout/reports/metal.figures || failed=1; \
	done; \
	exit $$failed

eco-variants: metal-variants

.PHONY: metal-variants

# release 1.4: each change alone as a revision of its own, with the RTL and
# bench of that change, a whole run at both levels, its clock tree and the
# base layers at both levels
SINGLE_CHANGES := loss_flag tie_break
SINGLE_LAYOUTS := $(foreach change,$(SINGLE_CHANGES),top-metal-$(change) $(BUILD)/eco_$(change)/synth.v $(BUILD)/eco_$(change)/rtl.done \
	$(BUILD)/eco_$(change)/tb.done)
SINGLE_SIGNOFF_CHAINS := $(foreach change,$(SINGLE_CHANGES),signoff-chain-pse_slice_metal_$(change)+pse_top_metal_$(change))
SINGLE_SIGNOFF_CHECKS := $(foreach change,$(SINGLE_CHANGES),sim-xcheck-$(change) clock-tree-metal-$(change) base-layers-slice-$(change) base-layers-top-$(change))

$(foreach change,$(SINGLE_CHANGES),$(eval \
clock-tree-metal-$(change): $(SLICE_METAL)_$(change)/final.odb $(CLOCK_SPARE_TOP_LAYOUT); \
	$$(call clock_tree,$(CLOCK_SPARE_TOP),$(SLICE_METAL)_$(change),$(BUILD)/checks/metal_$(change)/clock_tree,clock_tree_metal_$(change),$(CLOCK_PERIOD_PS))))

.PHONY: $(foreach change,$(SINGLE_CHANGES),clock-tree-metal-$(change))

# sign-off: the layouts, the chains of whole runs and the checks of releases
# 1.3 and 1.4
SPARE_LAYOUTS := slice-spare-views top-spare-views slice-metal top-metal $(SINGLE_LAYOUTS)
SPARE_SIGNOFF_CHAINS := signoff-chain-pse_slice_spare+pse_top_spare signoff-chain-pse_slice_metal+pse_top_metal $(SINGLE_SIGNOFF_CHAINS)
SPARE_SIGNOFF_CHECKS := clock-tree-spare clock-tree-metal metal-cone-equiv metal-cone-equiv-fault spare-pool-same \
	base-layers-slice base-layers-top base-layers-fault $(SINGLE_SIGNOFF_CHECKS)

# the committed pool against the one that the metal-only patches give now
spare-pool-same: $(METAL)/patch.txt $(foreach variant,tie_break loss_flag,$(BUILD)/metal_$(variant)/patch.txt)
	@mkdir -p $(METAL)/pool
	@$(MAKE) --no-print-directory spare-pool SPARE_POOL_TCL=$(METAL)/pool/spare_pool.tcl SPARE_POOL_RST=$(METAL)/pool/spare_pool.inc > $(METAL)/pool/pool.log
	@cmp flow/pse_slice/spare_pool.tcl $(METAL)/pool/spare_pool.tcl && cmp doc/spare_pool.inc $(METAL)/pool/spare_pool.inc \
	    && echo "PASS spare pool: the committed pool and table are those that the metal-only patches give" \
	    || { echo "FAIL spare pool: flow/pse_slice/spare_pool.tcl or doc/spare_pool.inc differ from make spare-pool"; exit 1; }

# continuous integration: the spare base and the metal revision through
# detailed routing, early checks, routing and slack, the frozen comparison,
# equivalence at both levels and the base layers; each change alone through
# its metal-only stage and top, its equivalence, four-state check and base
# layers at both levels
ci-layout-slice-spare: $(BUILD)/pse_slice_spare/final.odb
	$(SIGNOFF) run signoff/pse_slice_spare.toml --only placement,macros,grid,routing,slack -j $(THREADS) --out $(CI_OUT)/pse_slice_spare_layout

ci-layout-slice-metal: $(SLICE_METAL)/final.gds
	$(SIGNOFF) run signoff/pse_slice_metal.toml --only placement,routing,slack,frozen -j $(THREADS) --out $(CI_OUT)/pse_slice_metal_layout

CI_SPARE_STEPS := slice-spare-views slice-spare-early slice-spare-check slice-metal top-spare-views top-spare-early top-metal \
	ci-layout-slice-spare ci-layout-slice-metal slice-spare-equiv slice-metal-equiv top-spare-equiv metal-cone-equiv \
	base-layers-slice base-layers-top \
	$(foreach change,$(SINGLE_CHANGES),top-metal-$(change) slice-metal-$(change)-equiv sim-xcheck-$(change) \
	base-layers-slice-$(change) base-layers-top-$(change))

.PHONY: spare-pool-same ci-layout-slice-spare ci-layout-slice-metal

# the placed spare slice
doc/images/pse_slice_spare_place.png: $(BUILD)/pse_slice_spare/place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/pse_slice_spare/place.def IMAGE=$@ RESOLUTION=0.2 \
	MACROS="$(pse_slice_MACROS)" $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BUILD)/pse_slice_spare/logs/picture.log 2>&1

# base layers of the metal revision against the spare base, at both levels
BASE_LAYERS_FAULT := $(BUILD)/base_layers_fault

# $(call base_layers,REFERENCE,REVISION,REPORT)
base_layers = $(KLAYOUT) -zz -r checks/base_layers.py -rd ref=$1 -rd new=$2 -rd report=$3 -rd threads=2

# $(call base_layer_rules,SLICE FOLDER,TOP FOLDER,TARGET SUFFIX)
define base_layer_rules
base-layers-slice$3: $(BUILD)/pse_slice_spare/final.gds $1/final.gds checks/base_layers.py
	@mkdir -p $1/logs
	$$(call base_layers,$(BUILD)/pse_slice_spare/final.gds,$1/final.gds,$1/reports/base_layers.rpt) \
	    > $1/logs/base_layers.log 2>&1 || { tail -1 $1/logs/base_layers.log; exit 1; }
	@tail -1 $1/reports/base_layers.rpt

base-layers-top$3: $(BUILD)/pse_top_spare/final.gds $2/final.gds checks/base_layers.py
	@mkdir -p $2/logs $2/reports
	$$(call base_layers,$(BUILD)/pse_top_spare/final.gds,$2/final.gds,$2/reports/base_layers.rpt) \
	    > $2/logs/base_layers.log 2>&1 || { tail -1 $2/logs/base_layers.log; exit 1; }
	@tail -1 $2/reports/base_layers.rpt

.PHONY: base-layers-slice$3 base-layers-top$3
endef

$(eval $(call base_layer_rules,$(SLICE_METAL),$(TOP_METAL),))
$(foreach variant,tie_break loss_flag,$(eval $(call base_layer_rules,$(SLICE_METAL)_$(variant),$(TOP_METAL)_$(variant),-$(variant))))

# one cell of the metal slice moved by four sites must fail on the base
# layers with an area, and not end in an error
base-layers-fault: $(SLICE_METAL)/final.gds $(SLICE_METAL)/final.def $(SLICE_METAL)/layout_files.txt \
		checks/base_layers.py checks/move_cell.py flow/common/merge_gds.py
	@mkdir -p $(BASE_LAYERS_FAULT)
	$(PYTHON) checks/move_cell.py --def $(SLICE_METAL)/final.def --out $(BASE_LAYERS_FAULT)/moved.def --sites 4
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(BASE_LAYERS_FAULT)/moved.def \
	-rd file_list=$(SLICE_METAL)/layout_files.txt -rd gds_file=$(BASE_LAYERS_FAULT)/moved.gds > $(BASE_LAYERS_FAULT)/gds.log 2>&1
	@status=0; \
	$(call base_layers,$(SLICE_METAL)/final.gds,$(BASE_LAYERS_FAULT)/moved.gds,$(BASE_LAYERS_FAULT)/base_layers.rpt) \
	    > $(BASE_LAYERS_FAULT)/base_layers.log 2>&1 || status=$$?; \
	verdict=$$(tail -1 $(BASE_LAYERS_FAULT)/base_layers.log); \
	if [ $$status -ne 1 ] || ! grep -qE '^base layers: FAIL, [0-9.e+-]+ um2 differ \(layer ' <<< "$$verdict" \
	        || grep -qE '^base layers: FAIL, 0\.000 um2' <<< "$$verdict"; then \
	    echo "FAIL base layers on a moved cell, status $$status: $$verdict"; exit 1; fi; \
	echo "PASS base layers failed on a moved cell: $$verdict"

.PHONY: base-layers-fault

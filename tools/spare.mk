# release 1.3: the changed cones of each ECO patch synthesized again with the
# spare types as the only cells, the metal-only patch that connects them, and
# the directed spare pool derived from both changes

METAL := $(BUILD)/metal
METAL_VARIANTS := tie_break loss_flag

# the patches against the spare base's netlist (spare/spare.mk); the first
# attempt took release 1.0's, $(ECO)/patch.txt and those of each change alone
METAL_PATCH_both ?= $(BUILD)/inert/patch_both.txt
METAL_PATCH_tie_break ?= $(BUILD)/inert/patch_tie_break.txt
METAL_PATCH_loss_flag ?= $(BUILD)/inert/patch_loss_flag.txt

# HB1xp67 is barred with every xp size, so BUFx2 is also the hold buffer
SPARE_TYPES := $(addsuffix _ASAP7_75t_L,INVx1 INVx2 BUFx2 NAND2x1 NAND2x2 NOR2x1 NOR2x2 AOI21x1 OAI21x1 AOI22x1 OAI22x1 \
	XOR2x1 XNOR2x1 SDFHx1 TIEHIx1 TIELOx1)
SPARE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SPARE_LIBS := $(foreach kind,INVBUF SIMPLE AO OA SEQ,$(wildcard $(SPARE_LIB_DIR)/asap7sc7p5t_$(kind)_LVT_SS_nldm_*.lib*))
SPARE_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
SPARE_CONE_SDC := constraints/spare_cone.sdc
spare_cone = $(PYTHON) flow/common/spare_cone.py
spare_comma := ,
spare_space := $(subst ,, )

# $(call metal_variant,FOLDER,PATCH)
define metal_variant
$1/cone.v: $2 flow/common/spare_cone.py
	@mkdir -p $1/logs
	$(spare_cone) cone $2 --liberty $(SPARE_LIBS) -o $$@ --cells $1/cone_cells.v > $1/logs/cone.log
	@cat $1/logs/cone.log

$1/cone_cells.v: $1/cone.v ;

$1/cone_spare.v: $1/cone.v tools/spare_synth.tcl $(SPARE_CONE_SDC) flow/common/platform.tcl
	@mkdir -p $1/logs
	OUT_DIR=$1 CONE_FILE=$1/cone.v SDC_FILE=$(SPARE_CONE_SDC) NETLIST=$$@ SPARE_TYPES="$(SPARE_TYPES)" \
	$(SYNTHESIS) tools/spare_synth.tcl > $1/logs/synth.log 2>&1
	@grep 'FLOW-040' $1/logs/synth.log

$1/patch.txt: $2 $1/cone_spare.v flow/common/spare_cone.py
	$(spare_cone) merge $2 $1/cone_spare.v --liberty $(SPARE_LIBS) --types $(SPARE_TYPES) -o $$@ > $1/logs/merge.log
	@cat $1/logs/merge.log
endef

$(eval $(call metal_variant,$(METAL),$(METAL_PATCH_both)))
$(foreach variant,$(METAL_VARIANTS),$(eval $(call metal_variant,$(BUILD)/metal_$(variant),$(METAL_PATCH_$(variant)))))

# the cone again, as the metal-only patch has it
$(METAL)/cone_metal.v: $(METAL)/patch.txt flow/common/spare_cone.py
	$(spare_cone) cone $(METAL)/patch.txt --liberty $(SPARE_LIBS) -o $@ > $(METAL)/logs/cone_metal.log
	@cat $(METAL)/logs/cone_metal.log

# $(call metal_cone_proof,FOLDER,CANDIDATE,LABEL)
# equivalence of a spare netlist with the cone that it was synthesized from;
# the checker refuses a path through a link and inputs in its working folder,
# and its exit status is the verdict
define metal_cone_proof
	rm -rf $1
	mkdir -p $1/in
	cp $(METAL)/cone.v $1/in/cone.v
	cp $2 $1/in/candidate.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/cone.v']" \
	    "  - ['in/candidate.v']" \
	    "verilog_design1_top: 'spare_cone'" \
	    "verilog_design2_top: 'spare_cone'" \
	    "liberty_files: [$(subst $(spare_space),$(spare_comma) ,$(patsubst %,'%',$(SPARE_LIBS)))]" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    "budget_wall_s: 600" \
	    "threads: $(THREADS)" > $1/job.yaml
	status=0; cd $$(realpath $1) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	{ grep -i verdict run.log || true; } | tail -1; echo "$3: exit $$status"; echo $$status > $(abspath $1)/exit_status
endef

# the cone against the patch's own cells, which holds the functions read
# from the library, then the spare netlist, and the cone of the metal-only
# patch, which shows that the merge put every spare cell and net in its place
metal-cone-equiv: $(METAL)/cone.v $(METAL)/cone_cells.v $(METAL)/cone_spare.v $(METAL)/cone_metal.v
	$(call metal_cone_proof,$(METAL)/equiv_cells,$(METAL)/cone_cells.v,equivalence of the patch's own cells with the cone)
	$(call metal_cone_proof,$(METAL)/equiv,$(METAL)/cone_spare.v,equivalence of the spare netlist with the cone)
	$(call metal_cone_proof,$(METAL)/equiv_patch,$(METAL)/cone_metal.v,equivalence of the metal-only patch with the cone)
	test "$$(cat $(METAL)/equiv_cells/exit_status)" = 0
	test "$$(cat $(METAL)/equiv/exit_status)" = 0
	test "$$(cat $(METAL)/equiv_patch/exit_status)" = 0

# the same proof on a spare netlist with its first NAND2x1 made a NOR2x1,
# which passes only if the checker finds the difference (exit 1)
metal-cone-equiv-fault: $(METAL)/cone.v $(METAL)/cone_spare.v
	mkdir -p $(METAL)/fault
	perl -pe 'if (!$$done && s/^(\s*)NAND2x1_ASAP7_75t_L\b/$$1NOR2x1_ASAP7_75t_L/) { $$done = 1 }' \
	    $(METAL)/cone_spare.v > $(METAL)/fault/cone_spare.v
	if cmp -s $(METAL)/cone_spare.v $(METAL)/fault/cone_spare.v; then echo "no NAND2x1 to change"; exit 1; fi
	$(call metal_cone_proof,$(METAL)/equiv_fault,$(METAL)/fault/cone_spare.v,equivalence of the damaged spare netlist with the cone)
	test "$$(cat $(METAL)/equiv_fault/exit_status)" = 1

# the first attempt's directed pool, from release 1.0's patches of both
# single changes, the all-layer change's resized drivers and the base slice's
# final area; it exits 3 when the pool does not fit
METAL_FIRST := $(BUILD)/metal_first
$(eval $(call metal_variant,$(METAL_FIRST),$(ECO)/patch.txt))
$(foreach variant,$(METAL_VARIANTS),$(eval $(call metal_variant,$(METAL_FIRST)_$(variant),$(BUILD)/eco_$(variant)/patch.txt)))
SPARE_BASE_LAYOUT ?= $(BUILD)/pse_slice
SPARE_ECO_LAYOUT ?= $(SLICE_ECO)

spare-pool-first: $(METAL_FIRST)_tie_break/patch.txt $(METAL_FIRST)_loss_flag/patch.txt flow/common/spare_cone.py \
		$(SPARE_BASE_LAYOUT)/reports/final.figures $(SPARE_ECO_LAYOUT)/reports/eco.figures
	$(spare_cone) pool --tie-break $(METAL_FIRST)_tie_break/patch.txt --loss-flag $(METAL_FIRST)_loss_flag/patch.txt \
	    --types $(SPARE_TYPES) --liberty $(SPARE_LIBS) --lef $(SPARE_LEF) \
	    --figures $(SPARE_BASE_LAYOUT)/reports/final.figures --base-def $(SPARE_BASE_LAYOUT)/final.def \
	    --eco-figures $(SPARE_ECO_LAYOUT)/reports/eco.figures --eco-def $(SPARE_ECO_LAYOUT)/final.def \
	    --tcl $(METAL_FIRST)/spare_pool.tcl --rst doc/spare_pool_first.inc

# the directed pool of the spare base, from the metal-only patches of both
# changes and each alone
SPARE_POOL_TCL ?= flow/pse_slice/spare_pool.tcl
SPARE_POOL_RST ?= doc/spare_pool.inc

spare-pool: $(METAL)/patch.txt $(foreach variant,$(METAL_VARIANTS),$(BUILD)/metal_$(variant)/patch.txt) flow/common/spare_cone.py \
		$(SPARE_BASE_LAYOUT)/reports/final.figures
	$(spare_cone) inert-pool --patch both $(METAL)/patch.txt $(foreach variant,$(METAL_VARIANTS),--patch $(subst _,-,$(variant)) $(BUILD)/metal_$(variant)/patch.txt) \
	    --types $(SPARE_TYPES) --liberty $(SPARE_LIBS) --lef $(SPARE_LEF) --figures $(SPARE_BASE_LAYOUT)/reports/final.figures \
	    --tcl $(SPARE_POOL_TCL) --rst $(SPARE_POOL_RST)

.PHONY: metal-cone-equiv metal-cone-equiv-fault spare-pool spare-pool-first

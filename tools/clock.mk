# final layouts; empty them to measure what is built without a rebuild
CLOCK_SLICE_LAYOUT ?= $(BUILD)/pse_slice/final.odb
CLOCK_TOP_LAYOUT ?= $(BUILD)/pse_top/final.odb
CLOCK_ECO_LAYOUT ?= $(BUILD)/pse_slice_eco/final.odb

CLOCK_SLICE ?= $(BUILD)/pse_slice
CLOCK_TOP ?= $(BUILD)/pse_top
CLOCK_ECO_SLICE ?= $(BUILD)/pse_slice_eco
CLOCK_OUT ?= $(BUILD)/checks/clock_tree
CLOCK_ECO_OUT ?= $(BUILD)/checks/eco/clock_tree
CLOCK_FAULTS ?= $(BUILD)/checks/faults/clock_tree
CLOCK_SESSIONS := $(foreach level,top slice,$(foreach mode,func shift,$(foreach corner,slow fast,$(level)-$(mode)-$(corner))))

# speed grade 1.15 GHz, both levels of its own
CLOCK_GRADE_SLICE_LAYOUT ?= $(BUILD)/pse_slice_1150/final.odb
CLOCK_GRADE_TOP_LAYOUT ?= $(BUILD)/pse_top_1150/final.odb
CLOCK_GRADE_SLICE ?= $(BUILD)/pse_slice_1150
CLOCK_GRADE_TOP ?= $(BUILD)/pse_top_1150
CLOCK_GRADE_OUT ?= $(BUILD)/checks/grade_1150/clock_tree

# derivative at 8 paths, both levels of its own, at release 1.0's period
CLOCK_P8_SLICE_LAYOUT ?= $(BUILD)/pse_slice_p8/final.odb
CLOCK_P8_TOP_LAYOUT ?= $(BUILD)/pse_top_p8/final.odb
CLOCK_P8_SLICE ?= $(BUILD)/pse_slice_p8
CLOCK_P8_TOP ?= $(BUILD)/pse_top_p8
CLOCK_P8_OUT ?= $(BUILD)/checks/p8/clock_tree

# spare base, both levels of its own; the metal revision's top keeps the
# spare top's database and takes the metal slice
CLOCK_SPARE_SLICE_LAYOUT ?= $(BUILD)/pse_slice_spare/final.odb
CLOCK_SPARE_TOP_LAYOUT ?= $(BUILD)/pse_top_spare/final.odb
CLOCK_METAL_SLICE_LAYOUT ?= $(BUILD)/pse_slice_metal/final.odb
CLOCK_SPARE_SLICE ?= $(BUILD)/pse_slice_spare
CLOCK_SPARE_TOP ?= $(BUILD)/pse_top_spare
CLOCK_METAL_SLICE ?= $(BUILD)/pse_slice_metal
CLOCK_SPARE_OUT ?= $(BUILD)/checks/spare/clock_tree
CLOCK_METAL_OUT ?= $(BUILD)/checks/metal/clock_tree

# clock-gated revision, both levels of its own; gated against free skew is
# bounded by the worst skew that release 1.0's summary records for the level
CLOCK_GATED_SLICE_LAYOUT ?= $(BUILD)/pse_slice_gated/final.odb
CLOCK_GATED_TOP_LAYOUT ?= $(BUILD)/pse_top_gated/final.odb
CLOCK_GATED_SLICE ?= $(BUILD)/pse_slice_gated
CLOCK_GATED_TOP ?= $(BUILD)/pse_top_gated
CLOCK_GATED_OUT ?= $(BUILD)/checks/gated/clock_tree
CLOCK_GATED_REFERENCE ?= $(CLOCK_OUT)/summary.txt
CLOCK_GATED_FAULTS ?= $(BUILD)/checks/faults/gated/clock_tree

# a stage other than final (cts, say) reads the slice's database of that stage
# with wires estimated from the placement, in the slice sessions alone
CLOCK_GATED_STAGE ?= final
CLOCK_GATED_SESSIONS ?= $(if $(filter final,$(CLOCK_GATED_STAGE)),$(CLOCK_SESSIONS),$(filter slice-%,$(CLOCK_SESSIONS)))

# clock slew limit at every sink and gate output of the gated revision; the
# ECO revision's tree reaches 72.8 ps at SS on a column macro's read clock,
# above the tree builder's 60 ps aim, so the limit keeps about 10% over that
CLOCK_SLEW_LIMIT_PS ?= 80

# release 1.0 takes the constraints' own core period, a speed grade its own
CLOCK_PERIOD_PS := 952
clock_period_env = $(if $(filter $(CLOCK_PERIOD_PS),$1),env -u PSE_PERIOD_PS,PSE_PERIOD_PS=$1)

# clock arrivals and slews at every pin of the tree, one session for each
# level, mode and corner, or the sessions given
# $(call clock_tree,TOP FOLDER,SLICE FOLDER,OUTPUT FOLDER,NAME,CORE PERIOD[,SESSIONS,SETTINGS,SUMMARY OPTIONS])
define clock_tree
@mkdir -p $3
@rm -f $(foreach session,$(or $6,$(CLOCK_SESSIONS)),$3/$(session).figures $3/$(session).log) $3/summary.txt $3/failures.txt
@start=$$(date +%s); \
for session in $(or $6,$(CLOCK_SESSIONS)); do \
	IFS=- read -r level mode corner <<< "$$session"; \
	$(call clock_period_env,$5) $7 LEVEL=$$level MODE=$$mode CORNER=$$corner TOP_DIR=$1 SLICE_DIR=$2 FIGURES=$3/$$session.figures \
	$(LAYOUT) -exit -no_splash -threads $(THREADS) checks/clock_tree.tcl \
	> $3/$$session.log 2>&1 || echo "clock tree $$level $$mode $$corner could not be measured"; \
done; \
$(PYTHON) checks/clock_tree.py --out $3 --name $4 --sessions $(or $6,$(CLOCK_SESSIONS)) --period-ps $5 $8 \
	--seconds $$(( $$(date +%s) - start ))
endef

clock-tree: $(CLOCK_SLICE_LAYOUT) $(CLOCK_TOP_LAYOUT)
	$(call clock_tree,$(CLOCK_TOP),$(CLOCK_SLICE),$(CLOCK_OUT),clock_tree,$(CLOCK_PERIOD_PS))

# the top as built around the base slice, with the ECO slice in its four places
clock-tree-eco: $(CLOCK_ECO_LAYOUT) $(CLOCK_TOP_LAYOUT)
	$(call clock_tree,$(CLOCK_TOP),$(CLOCK_ECO_SLICE),$(CLOCK_ECO_OUT),clock_tree_eco,$(CLOCK_PERIOD_PS))

# the grade's top with the grade's slice, at the grade's core period
clock-tree-1150: $(CLOCK_GRADE_SLICE_LAYOUT) $(CLOCK_GRADE_TOP_LAYOUT)
	$(call clock_tree,$(CLOCK_GRADE_TOP),$(CLOCK_GRADE_SLICE),$(CLOCK_GRADE_OUT),clock_tree_1150,$(GRADE_1150_PERIOD_PS))

# the derivative's top with its own slice
clock-tree-p8: $(CLOCK_P8_SLICE_LAYOUT) $(CLOCK_P8_TOP_LAYOUT)
	$(call clock_tree,$(CLOCK_P8_TOP),$(CLOCK_P8_SLICE),$(CLOCK_P8_OUT),clock_tree_p8,$(CLOCK_PERIOD_PS))

# the spare top with the spare slice, and with the metal slice in its places
clock-tree-spare: $(CLOCK_SPARE_SLICE_LAYOUT) $(CLOCK_SPARE_TOP_LAYOUT)
	$(call clock_tree,$(CLOCK_SPARE_TOP),$(CLOCK_SPARE_SLICE),$(CLOCK_SPARE_OUT),clock_tree_spare,$(CLOCK_PERIOD_PS))

clock-tree-metal: $(CLOCK_METAL_SLICE_LAYOUT) $(CLOCK_SPARE_TOP_LAYOUT)
	$(call clock_tree,$(CLOCK_SPARE_TOP),$(CLOCK_METAL_SLICE),$(CLOCK_METAL_OUT),clock_tree_metal,$(CLOCK_PERIOD_PS))

# the gated top with the gated slice, groups of gated and free sinks, and the
# slew limit at every sink and gate output
clock_gated_settings = SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	$(if $(filter-out final,$(CLOCK_GATED_STAGE)),SLICE_DB=$(CLOCK_GATED_SLICE)/$(CLOCK_GATED_STAGE).odb)
clock_gated_options = --gated --reference $(CLOCK_GATED_REFERENCE) --slew-limit-ps $(CLOCK_SLEW_LIMIT_PS) \
	--failures $(CLOCK_GATED_OUT)/failures.txt

clock-tree-gated: $(CLOCK_GATED_SLICE_LAYOUT) $(CLOCK_GATED_TOP_LAYOUT)
	$(call clock_tree,$(CLOCK_GATED_TOP),$(CLOCK_GATED_SLICE),$(CLOCK_GATED_OUT),clock_tree_gated,$(CLOCK_PERIOD_PS),$(CLOCK_GATED_SESSIONS),$(clock_gated_settings),$(clock_gated_options))

# damaged copies of the slice: parasitics cut at a net in the middle, and no
# netlist; the measurement must fail on each
CLOCK_FAULT_CASES := short_parasitics no_netlist

clock-tree-fault: $(CLOCK_SLICE_LAYOUT) $(CLOCK_TOP_LAYOUT)
	@rm -rf $(CLOCK_FAULTS)
	@mkdir -p $(foreach case,$(CLOCK_FAULT_CASES),$(CLOCK_FAULTS)/$(case)/slice)
	@spef=$(CLOCK_SLICE)/final.spef; \
	half=$$(( $$(wc -l < $$spef) / 2 )); \
	line=$$(awk -v half=$$half 'NR >= half && /^\*END/ { print NR; exit }' $$spef); \
	test -n "$$line"; \
	head -n $$line $$spef > $(CLOCK_FAULTS)/short_parasitics/slice/final.spef; \
	ln -s $(abspath $(CLOCK_SLICE))/final.v $(CLOCK_FAULTS)/short_parasitics/slice/final.v; \
	ln -s $(abspath $(CLOCK_SLICE))/final.spef $(CLOCK_FAULTS)/no_netlist/slice/final.spef
	@passed=""; \
	for case in $(CLOCK_FAULT_CASES); do \
		echo "$$case"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree CLOCK_SLICE_LAYOUT= CLOCK_TOP_LAYOUT= \
			CLOCK_SLICE=$(CLOCK_FAULTS)/$$case/slice CLOCK_OUT=$(CLOCK_FAULTS)/$$case > $(CLOCK_FAULTS)/$$case.log 2>&1; then \
			passed="$$passed $$case"; \
		fi; \
		tail -3 $(CLOCK_FAULTS)/$$case.log; \
	done; \
	if [ -n "$$passed" ]; then echo "FAIL clock_tree passed a damaged input:$$passed"; exit 1; fi; \
	echo "PASS clock_tree failed on every damaged input: $(CLOCK_FAULT_CASES)"

# the gated run again with its slew limit 1 ps below the worst gate output
# that it measured, which must fail, name that output, and find no fault that
# the run at the real limit did not
clock-tree-gated-fault: $(CLOCK_GATED_SLICE_LAYOUT) $(CLOCK_GATED_TOP_LAYOUT)
	@rm -rf $(CLOCK_GATED_FAULTS)
	@mkdir -p $(CLOCK_GATED_FAULTS)
	@worst=$$(awk '$$5 == "slew_gates" { for (i = 6; i <= NF; i++) if ($$i ~ /^slew_ps=/) { slew = substr($$i, 9) + 0; \
		if (slew > top) { top = slew; pin = substr($$NF, 5) } } } END { if (top > 0) print top, pin }' \
		$(wildcard $(foreach session,$(CLOCK_GATED_SESSIONS),$(CLOCK_GATED_OUT)/$(session).figures)) /dev/null); \
	if [ -z "$$worst" ] || [ ! -f $(CLOCK_GATED_OUT)/failures.txt ]; then \
		echo "FAIL clock_tree_gated_fault: no gated run in $(CLOCK_GATED_OUT)"; exit 1; \
	fi; \
	read -r slew pin <<< "$$worst"; \
	limit=$$(awk -v slew=$$slew 'BEGIN { printf "%.1f", slew - 1 }'); \
	echo "gate output $$pin at $$slew ps, limit $$limit ps"; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-gated CLOCK_GATED_SLICE_LAYOUT= CLOCK_GATED_TOP_LAYOUT= \
		CLOCK_SLEW_LIMIT_PS=$$limit CLOCK_GATED_OUT=$(CLOCK_GATED_FAULTS)/slew_limit > $(CLOCK_GATED_FAULTS)/slew_limit.log 2>&1; then \
		echo "FAIL clock_tree_gated_fault: passed at a limit of $$limit ps"; exit 1; \
	fi; \
	tail -3 $(CLOCK_GATED_FAULTS)/slew_limit.log; \
	other=$$(grep -v ' over the limit' $(CLOCK_GATED_FAULTS)/slew_limit/failures.txt | grep -vxF -f $(CLOCK_GATED_OUT)/failures.txt || true); \
	if [ -n "$$other" ]; then echo "$$other"; echo "FAIL clock_tree_gated_fault: failed for another reason"; exit 1; fi; \
	if ! grep -qF " over the limit $$limit ps at $$pin (gate output)" $(CLOCK_GATED_FAULTS)/slew_limit/failures.txt; then \
		echo "FAIL clock_tree_gated_fault: $$pin not named over the limit"; exit 1; \
	fi; \
	echo "PASS clock_tree_gated_fault: failed at a limit of $$limit ps, naming $$pin"

.PHONY: clock-tree clock-tree-eco clock-tree-1150 clock-tree-p8 clock-tree-spare clock-tree-metal clock-tree-fault \
	clock-tree-gated clock-tree-gated-fault

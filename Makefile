SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

THREADS ?= 4
BUILD := build
PYTHON ?= python3
KLAYOUT ?= klayout
OPENROAD ?= openroad
CORNERS := slow typical fast
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow
export THREADS

include tools/tools.mk

FLOW_LIBRARY := $(wildcard flow/common/*.tcl)

# a level's rules name it in LEVELS and set its short name, RTL, macros,
# synthesis constraints and layout stages; it runs the flow scripts of FLOW
# (the level's own by default) as DESIGN, with the settings of ENV in its
# environment
LEVELS :=
# levels that are synthesized and not laid out
SYNTHESIS_LEVELS :=
level_flow = $(or $($1_FLOW),$1)
level_design = $(or $($1_DESIGN),$1)

include $(wildcard flow/*/rules.mk)
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

# speed grades: levels of their own, built from synthesis on the ECO revision
include $(wildcard grades/*.mk)

# derivatives: levels of their own, built from synthesis on the ECO revision
# with a setting of their own
include $(wildcard derivative/*.mk)

# spare cells and the metal-only ECO revision: levels of their own, laid out
# from the base revision's netlist
include $(wildcard spare/*.mk)

# the clock-gated revision: levels of its own, built from synthesis on the ECO
# revision with register clock gates
include $(wildcard gated/*.mk)

# formal proofs that the top's surviving mutants are never seen at its ports
include $(wildcard formal/*.mk)

.PHONY: FORCE help
FORCE:

help:
	@echo "targets, for each level (slice, top, the speed grade's slice-1150, top-1150, the derivative's slice-p8, top-p8,"
	@echo "  the spare base's slice-spare, top-spare, the gated revision's slice-gated, top-gated):"
	@echo "  LEVEL-synth, LEVEL-STAGE    a stage and those before it (stages in flow/LEVEL/rules.mk)"
	@echo "  LEVEL-views                 merged GDS and a timing view for each corner"
	@echo "  LEVEL-early, LEVEL-check    sign-off's early checks and the floorplan and scan targets on the placed DEF"
	@echo "  signoff                     every level of every revision, the speed grade and the derivative from a clean"
	@echo "                              checkout, the eighteen whole sign-off runs in slots that the cores hold"
	@echo "                              and the project's own checks (SIGNOFF_FLAGS, SIGNOFF_JOBS, SIGNOFF_CORES)"
	@echo "  release                     the eighteen whole runs again at the release bars, after signoff (RELEASE_CHAINS)"
	@echo "  handoff                     the hand-off folder of each revision, grade and derivative of each level"
	@echo "  grade-1150-outline          the speed grade's outline and pins against release 1.0's"
	@echo "  clock-tree-1150             the speed grade's clock insertion delay and skew"
	@echo "  flow-vs-signoff-1150        the layout flow's timing against sign-off's, end by end, on the speed grade"
	@echo "                              (flow-vs-signoff-metal, -p8 on the metal revision and the derivative)"
	@echo "  p8-bench                    the twelve bench runs at 8 paths (P8_BENCH=p8_first: the ECO RTL with the setting alone)"
	@echo "  clock-tree-p8               the derivative's clock insertion delay and skew"
	@echo "  p8-pin-order                the derivative's pins against release 1.0's sides and order, at both levels"
	@echo "  p8-pin-order-fault          that check on a swapped pin, a moved pin and an absent port; passes only when it fails"
	@echo "  p8-at-16-equiv              the derivative's RTL at 16 paths against the ECO revision's, at both levels"
	@echo "  slice-metal, top-metal      the metal-only ECO revision on the spare base, with its views and GDS"
	@echo "  slice-metal-CHANGE-views, top-metal-CHANGE"
	@echo "                              each change alone (loss_flag, tie_break) as a metal-only revision, with views and GDS"
	@echo "  metal-variants              each change alone as a metal-only change, built and proved (also in eco-variants)"
	@echo "  base-layers-slice, -top     the base layers of the spare base and the metal revision compared by XOR"
	@echo "                              (base-layers-slice-CHANGE, base-layers-top-CHANGE for each change alone)"
	@echo "  spare-pool                  the directed spare pool and its table, from the metal-only patches"
	@echo "  gated-outline               the gated revision's outline, pins and pin order against release 1.0's (and -fault)"
	@echo "  clock-tree-gated            the gated revision's clock tree, gated branches apart, and the clock slew limit (and -fault)"
	@echo "  xcheck-netlist-REVISION     the routed netlists of the top and its slices from unknown states (base, eco, gated, fault)"
	@echo "  gating-proofs               each held-gated unit proved equal to its ungated form (and -fault)"
	@echo "  gating-power                logic power of the gated revision against the ECO revision's, from their sign-off runs"
	@echo "  formal-mutants              the proofs that the top's three surviving mutants are never seen (FORMAL_TIMEOUT)"
	@echo "  formal-mutants-fault        each proof method on a bad input; passes only when each ends in a counterexample"
	@echo "  ci                          the test command"
	@echo "THREADS=$(THREADS) by default"

# A stage is redone when the content of one of its inputs changes. Its stamp
# holds the sums of the inputs and the tool's version, and is rewritten only
# when these change, so that its date moves only then.
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(STAMP_WORDS); sha1sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# $(call synthesis_stage,LEVEL)
define synthesis_stage
$(BUILD)/$1/synth.v: $(BUILD)/$1/stamps/synth
	@mkdir -p $(BUILD)/$1/logs
	@echo "synthesis of $1"
	DESIGN=$(call level_design,$1) RTL_FILES="$($1_RTL)" SDC_FILE=$($1_SYNTH_SDC) MACROS="$($1_MACROS)" \
	PARAMETERS="$($1_PARAMETERS)" SYNTH_FLAVORS="$($1_SYNTH_FLAVORS)" $($1_ENV) \
	$$(call synthesize,$(BUILD)/$1,$(BUILD)/$1/logs/synth.log)

$(BUILD)/$1/stamps/synth: STAMP_WORDS = "$(SYNTHESIS_VERSION)" "$($1_PARAMETERS)" "$($1_SYNTH_FLAVORS)" "$($1_MACROS)" "$(THREADS)" $(if $($1_ENV),"$($1_ENV)")
$(BUILD)/$1/stamps/synth: $($1_RTL) $($1_SYNTH_SDC) tools/synth.tcl flow/common/platform.tcl FORCE
	$$(stamp)

$($1_SHORT)-synth: $(BUILD)/$1/synth.v
.PHONY: $($1_SHORT)-synth
endef

# $(call layout_stage,LEVEL,STAGE,INPUT)
define layout_stage
$(BUILD)/$1/$2.odb: $(BUILD)/$1/stamps/$2
	@mkdir -p $(BUILD)/$1/logs
	@echo "$2 of $1"
	BUILD_DIR=$(BUILD)/$1 $($1_ENV) $$(call layout,flow/$(call level_flow,$1)/$2.tcl,$(BUILD)/$1/logs/$2.log)

$(BUILD)/$1/stamps/$2: STAMP_WORDS = "$(LAYOUT_VERSION)" "$(THREADS)" $(if $($1_ENV),"$($1_ENV)")
$(BUILD)/$1/stamps/$2: $3 flow/$(call level_flow,$1)/$2.tcl flow/$(call level_flow,$1)/setup.tcl $(FLOW_LIBRARY) tools/layout.tcl \
		$($1_SDC) $($1_$2_INPUTS) FORCE
	$$(stamp)

$($1_SHORT)-$2: $(BUILD)/$1/$2.odb
.PHONY: $($1_SHORT)-$2
endef

# $(call layout_chain,LEVEL,INPUT,STAGES)
layout_chain = $(if $3,$(eval $(call layout_stage,$1,$(firstword $3),$2))$(call layout_chain,$1,$(BUILD)/$1/$(firstword $3).odb,$(wordlist 2,99,$3)))

# $(call synthesis_copy,LEVEL)
# a level that is laid out from another level's netlist
define synthesis_copy
$(BUILD)/$1/synth.v: $($1_SYNTH_FROM)
	@mkdir -p $(BUILD)/$1/logs
	cp $$< $$@

$($1_SHORT)-synth: $(BUILD)/$1/synth.v
.PHONY: $($1_SHORT)-synth
endef

$(foreach level,$(LEVELS) $(SYNTHESIS_LEVELS),$(eval $(call $(if $($(level)_SYNTH_FROM),synthesis_copy,synthesis_stage),$(level))))
$(foreach level,$(LEVELS),$(call layout_chain,$(level),$(BUILD)/$(level)/synth.v,$($(level)_STAGES)))

# $(call handoff_views,LEVEL)
# the GDS merge, and a timing view for each corner, each in a session of its own
define handoff_views
$(BUILD)/$1/final.gds: $(BUILD)/$1/final.odb flow/common/merge_gds.py
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(BUILD)/$1/final.def \
	-rd file_list=$(BUILD)/$1/layout_files.txt -rd gds_file=$$@ > $(BUILD)/$1/logs/gds.log 2>&1

$(BUILD)/$1/views/$(call level_design,$1)_%.lib: $(BUILD)/$1/final.odb flow/$(call level_flow,$1)/view.tcl tools/layout.tcl
	@mkdir -p $(BUILD)/$1/views
	CORNER=$$* BUILD_DIR=$(BUILD)/$1 $($1_ENV) $$(call layout,flow/$(call level_flow,$1)/view.tcl,$(BUILD)/$1/logs/view_$$*.log)

$($1_SHORT)-views: $(BUILD)/$1/final.gds $(foreach corner,$(CORNERS),$(BUILD)/$1/views/$(call level_design,$1)_$(corner).lib)
.PHONY: $($1_SHORT)-views
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

# continuous integration: the bench, coverage and mutants at both levels, the
# four-state check of both revisions, the benches of every revision against
# every revision's RTL, the layout of every level through detailed routing
# and hand-off views, the early constraint checks on the placed layouts, the
# floorplan and scan targets, routing and slack on the routed layouts, and the
# equivalence of the last netlists with the RTL; for the speed grade its
# layouts, early checks, outline and equivalence; for the derivative its
# bench, four-state check, the RTL patch at 16 paths, layouts, early checks,
# routing and slack, equivalence and pin order. The patched RTL and benches
# that several lanes read are made first; the lanes of release 1.0, the grade
# and the derivative then run side by side, each step after step, and the
# steps that compare with release 1.0's layouts come last. Every step runs,
# and the summary line counts them.
CI_OUT := $(BUILD)/ci
CI_PREPARE := $(ECO)/rtl.done $(ECO)/tb.done $(GRADE_1150)/rtl.done $(P8)/rtl.done $(P8)/tb.done $(GATED)/rtl.done \
	$(foreach change,$(SINGLE_CHANGES),$(BUILD)/eco_$(change)/rtl.done $(BUILD)/eco_$(change)/tb.done)
CI_LANES := release grade derivative spare gated
CI_LANE_release := ci-function-slice ci-function-top sim-xcheck sim-xcheck-eco eco-bench-matrix \
	slice-views top-views slice-early top-early slice-check top-check ci-layout-slice ci-layout-top \
	slice-equiv top-equiv xcheck-netlist-base
CI_LANE_grade := slice-1150-views top-1150-views slice-1150-early top-1150-early slice-1150-equiv top-1150-equiv
CI_LANE_derivative := $(P8_CI_STEPS)
CI_LANE_spare := $(CI_SPARE_STEPS)
CI_LANE_gated := $(GATED_CI_STEPS)
CI_LANE_last := grade-1150-outline $(P8_CI_LAST_STEPS) $(GATED_CI_LAST_STEPS)

ci:
	@mkdir -p $(CI_OUT)/steps
	@rm -f $(CI_OUT)/*.result
	@$(MAKE) --no-print-directory $(CI_PREPARE) > $(CI_OUT)/prepare.log 2>&1 \
	    || { tail -20 $(CI_OUT)/prepare.log; echo "ci: the patched RTL and benches could not be made"; exit 1; }
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES)) || true
	@$(MAKE) --no-print-directory ci-lane-last || true
	@passed=$$(cat $(CI_OUT)/*.result | grep -c ' pass ' || true); failed=$$(cat $(CI_OUT)/*.result | grep -c ' fail ' || true); \
	expected=$(words $(foreach lane,$(CI_LANES) last,$(CI_LANE_$(lane)))); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $$expected

# the steps of one lane, one after the other, each with its own log
ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	    start=$$(date +%s); log=$(CI_OUT)/steps/$$step.log; \
	    if $(MAKE) --no-print-directory $$step > $$log 2>&1; then verdict=pass; else verdict=fail; fi; \
	    echo "$$step $$verdict $$(( $$(date +%s) - start )) s" >> $(CI_OUT)/$*.result; \
	    echo "== $$step ($*): $$verdict, $$(( $$(date +%s) - start )) s"; \
	    if [ $$verdict = fail ]; then tail -30 $$log | sed 's/^/   /'; fi; \
	done

ci-function-%:
	$(SIGNOFF) run signoff/pse_$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/pse_$*_function

ci-layout-slice: $(BUILD)/pse_slice/final.odb
	$(SIGNOFF) run signoff/pse_slice.toml --only placement,macros,grid,routing,slack -j $(THREADS) --out $(CI_OUT)/pse_slice_layout

ci-layout-top: $(BUILD)/pse_top/final.odb slice-views
	$(SIGNOFF) run signoff/pse_top.toml --only placement,macros,grid,routing,slack -j $(THREADS) --out $(CI_OUT)/pse_top_layout

# sign-off of every level from a clean checkout: the layouts of every
# revision, the speed grade and the derivative first, then the whole runs,
# each level's slice before its top, whose levels check reads the slice's
# run; then the project's own checks on every revision, the grade and the
# derivative, the ECO changes each alone, the grade's outline, clock trees,
# the layout flow against sign-off and the derivative's pin order
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/signoff_summary

signoff-pse_slice: slice-views
	$(SIGNOFF) run signoff/pse_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pse_top: slice-views top-views
	$(SIGNOFF) run signoff/pse_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pse_slice_eco: slice-eco $(ECO)/synth.v $(ECO)/rtl.done $(ECO)/tb.done
	$(SIGNOFF) run signoff/pse_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pse_top_eco: top-eco $(ECO)/rtl.done $(ECO)/tb.done
	$(SIGNOFF) run signoff/pse_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pse_slice_1150: slice-1150-views $(GRADE_1150)/rtl.done $(ECO)/tb.done
	$(SIGNOFF) run signoff/pse_slice_1150.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-pse_top_1150: slice-1150-views top-1150-views $(GRADE_1150)/rtl.done $(ECO)/tb.done
	$(SIGNOFF) run signoff/pse_top_1150.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# a chain of whole runs on built layouts; it goes on after a failed run, so
# that every verdict is printed. With SIGNOFF_OUT set, each run writes its
# reports to a folder of its own there instead of build/signoff, so that
# the reports of the sign-off run stay in place for the checks that read them.
SIGNOFF_OUT ?=

signoff-chain-%:
	@status=0; \
	for level in $(subst +, ,$*); do \
	    start=$$(date +%s); \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/$$level) \
	        > $(SIGNOFF_LOG)/$$level.log 2>&1 || status=1; \
	    echo "$$level: $$(grep -h '^SIGNOFF ' $(SIGNOFF_LOG)/$$level.log | tail -1), $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# one whole run, whose verdict goes to its status file; a top's run waits for
# its slice's, whose report the top's levels check reads
signoff-run-%:
	@start=$$(date +%s); status=pass; \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG)/$*.log 2>&1 || status=fail; \
	echo $$status > $(SIGNOFF_LOG)/$*.status; \
	echo "$*: $$(grep -h '^SIGNOFF ' $(SIGNOFF_LOG)/$*.log | tail -1), $$(( $$(date +%s) - start )) s"

SIGNOFF_CHECKS := own-checks own-checks-faults clock-tree clock-tree-eco clock-tree-fault sim-xcheck sim-xcheck-eco eco-bench-matrix eco-variants \
	grade-1150-outline grade-1150-outline-fault clock-tree-1150 flow-vs-signoff-1150 flow-vs-signoff-1150-fault \
	p8-pin-order p8-pin-order-fault clock-tree-p8 sim-xcheck-p8 p8-at-16-equiv flow-vs-signoff-metal flow-vs-signoff-p8 \
	$(SPARE_SIGNOFF_CHECKS) $(GATED_SIGNOFF_CHECKS)

# the chains, longest first as release 1.3's clean run timed them; each
# slice's run comes before its top's
SIGNOFF_CHAINS := signoff-chain-pse_slice_1150+pse_top_1150 signoff-chain-pse_slice_metal+pse_top_metal \
	signoff-chain-pse_slice_eco+pse_top_eco signoff-chain-pse_slice_gated+pse_top_gated $(SINGLE_SIGNOFF_CHAINS) signoff-chain-pse_slice_spare+pse_top_spare \
	signoff-chain-pse_slice+pse_top signoff-chain-pse_slice_p8+pse_top_p8
$(if $(filter-out $(SIGNOFF_CHAINS),$(SPARE_SIGNOFF_CHAINS)),$(error a chain of release 1.3 or 1.4 is not in SIGNOFF_CHAINS))
signoff_chain_levels = $(subst +, ,$(patsubst signoff-chain-%,%,$1))
SIGNOFF_RUNS := $(foreach chain,$(SIGNOFF_CHAINS),$(addprefix signoff-run-,$(call signoff_chain_levels,$(chain))))
$(foreach chain,$(SIGNOFF_CHAINS),$(eval signoff-run-$(word 2,$(call signoff_chain_levels,$(chain))): \
	signoff-run-$(word 1,$(call signoff_chain_levels,$(chain)))))

# runs side by side in as many slots as the cores hold runs of SIGNOFF_JOBS
# threads, so that no core takes two; a free slot takes the first run in
# chain order whose slice has passed, so that a top starts before the slices
# of later chains
SIGNOFF_CORES ?= $(shell nproc)
SIGNOFF_SLOTS = $(shell slots=$$(( $(SIGNOFF_CORES) / $(SIGNOFF_JOBS) )); echo $$(( slots > 0 ? slots : 1 )))

signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory slice-views top-views slice-eco top-eco $(ECO)/synth.v $(ECO)/rtl.done $(ECO)/tb.done \
	    slice-1150-views top-1150-views $(GRADE_1150)/rtl.done slice-p8-views top-p8-views $(P8)/rtl.done $(P8)/tb.done \
	    $(SPARE_LAYOUTS) $(GATED_LAYOUTS) > $(SIGNOFF_LOG)/layout.log 2>&1 || { tail -20 $(SIGNOFF_LOG)/layout.log; echo "FAIL layout"; exit 1; }; \
	echo "layout of both revisions, the speed grade, the derivative and the revisions of releases 1.3 to 1.5: $$(( $$(date +%s) - start )) s"
	@failed=""; \
	rm -f $(SIGNOFF_LOG)/*.status; \
	start=$$(date +%s); \
	echo "$(words $(SIGNOFF_RUNS)) whole runs in $(SIGNOFF_SLOTS) slots of $(SIGNOFF_JOBS) threads"; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_SLOTS) $(SIGNOFF_RUNS) || failed="whole runs"; \
	for run in $(patsubst signoff-run-%,%,$(SIGNOFF_RUNS)); do \
	    test "$$(cat $(SIGNOFF_LOG)/$$run.status 2>/dev/null)" = pass || failed="$$failed $$run"; \
	done; \
	echo "whole runs: $$(( $$(date +%s) - start )) s"; \
	for check in $(SIGNOFF_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOG)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    echo "$$check: $$(tail -1 $(SIGNOFF_LOG)/$$check.log), $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	echo "PASS signoff: $(words $(SIGNOFF_RUNS)) whole runs and $(SIGNOFF_CHECKS)"

# the release bars on the signed-off layouts: whole runs that compare their
# figures with the record that make signoff wrote
RELEASE_LOG := $(BUILD)/release_summary

RELEASE_CHAINS ?= $(SIGNOFF_CHAINS)
# reports of the release runs; empty, they replace sign-off's under build/signoff
RELEASE_OUT ?=

release:
	@mkdir -p $(RELEASE_LOG)
	@slots=$(SIGNOFF_SLOTS); chains=$(words $(RELEASE_CHAINS)); \
	$(MAKE) --no-print-directory -j $$(( chains < slots ? chains : slots )) SIGNOFF_FLAGS=--release SIGNOFF_LOG=$(RELEASE_LOG) \
	    SIGNOFF_OUT=$(RELEASE_OUT) $(RELEASE_CHAINS)
	@echo "PASS release: $(words $(subst +, ,$(RELEASE_CHAINS))) whole runs at the release bars"

.PHONY: ci ci-layout-slice ci-layout-top signoff release \
	$(foreach level,pse_slice pse_top pse_slice_eco pse_top_eco pse_slice_1150 pse_top_1150,signoff-$(level))

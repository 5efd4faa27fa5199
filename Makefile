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
# synthesis constraints and layout stages
LEVELS :=
include $(wildcard flow/*/rules.mk)
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

.PHONY: FORCE help
FORCE:

help:
	@echo "targets, for each level (slice, top):"
	@echo "  LEVEL-synth, LEVEL-STAGE    a stage and those before it (stages in flow/LEVEL/rules.mk)"
	@echo "  LEVEL-views                 merged GDS and a timing view for each corner"
	@echo "  LEVEL-early, LEVEL-check    sign-off's early checks and the floorplan and scan targets on the placed DEF"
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
	DESIGN=$1 RTL_FILES="$($1_RTL)" SDC_FILE=$($1_SYNTH_SDC) MACROS="$($1_MACROS)" \
	PARAMETERS="$($1_PARAMETERS)" SYNTH_FLAVORS="$($1_SYNTH_FLAVORS)" \
	$$(call synthesize,$(BUILD)/$1,$(BUILD)/$1/logs/synth.log)

$(BUILD)/$1/stamps/synth: STAMP_WORDS = "$(SYNTHESIS_VERSION)" "$($1_PARAMETERS)" "$($1_SYNTH_FLAVORS)" "$($1_MACROS)" "$(THREADS)"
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
	BUILD_DIR=$(BUILD)/$1 $$(call layout,flow/$1/$2.tcl,$(BUILD)/$1/logs/$2.log)

$(BUILD)/$1/stamps/$2: STAMP_WORDS = "$(LAYOUT_VERSION)" "$(THREADS)"
$(BUILD)/$1/stamps/$2: $3 flow/$1/$2.tcl flow/$1/setup.tcl $(FLOW_LIBRARY) tools/layout.tcl $($1_SDC) $($1_$2_INPUTS) FORCE
	$$(stamp)

$($1_SHORT)-$2: $(BUILD)/$1/$2.odb
.PHONY: $($1_SHORT)-$2
endef

# $(call layout_chain,LEVEL,INPUT,STAGES)
layout_chain = $(if $3,$(eval $(call layout_stage,$1,$(firstword $3),$2))$(call layout_chain,$1,$(BUILD)/$1/$(firstword $3).odb,$(wordlist 2,99,$3)))

$(foreach level,$(LEVELS),$(eval $(call synthesis_stage,$(level))))
$(foreach level,$(LEVELS),$(call layout_chain,$(level),$(BUILD)/$(level)/synth.v,$($(level)_STAGES)))

# $(call handoff_views,LEVEL)
# the GDS merge, and a timing view for each corner, each in a session of its own
define handoff_views
$(BUILD)/$1/final.gds: $(BUILD)/$1/final.odb flow/common/merge_gds.py
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def_file=$(BUILD)/$1/final.def \
	-rd file_list=$(BUILD)/$1/layout_files.txt -rd gds_file=$$@ > $(BUILD)/$1/logs/gds.log 2>&1

$(BUILD)/$1/views/$1_%.lib: $(BUILD)/$1/final.odb flow/$1/view.tcl tools/layout.tcl
	@mkdir -p $(BUILD)/$1/views
	CORNER=$$* BUILD_DIR=$(BUILD)/$1 $$(call layout,flow/$1/view.tcl,$(BUILD)/$1/logs/view_$$*.log)

$($1_SHORT)-views: $(BUILD)/$1/final.gds $(foreach corner,$(CORNERS),$(BUILD)/$1/views/$1_$(corner).lib)
.PHONY: $($1_SHORT)-views
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

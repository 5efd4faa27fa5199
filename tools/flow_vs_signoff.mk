# every end of each level of a set timed twice: by sign-off's timer on its
# own parasitics at SS and FF, and by the router's timer as the final stage
# reports it; the three sessions of a level run side by side, one thread each
FLOW_VS_SIGNOFF ?= $(BUILD)/flow_vs_signoff
FLOW_VS_SIGNOFF_SETUP_BOUNDS ?= 100 200
FLOW_VS_SIGNOFF_HOLD_BOUNDS ?= 15 40

# sets of levels compared: the speed grade, the metal revision of release 1.3
# and the derivative at 8 paths
FLOW_VS_SIGNOFF_SETS := 1150 metal p8
FLOW_VS_SIGNOFF_1150 := pse_slice_1150 pse_top_1150
FLOW_VS_SIGNOFF_metal := pse_slice_metal pse_top_metal
FLOW_VS_SIGNOFF_p8 := pse_slice_p8 pse_top_p8

# Each set is timed at the period of its revision in the own checks, the
# grade at its own and the others at release 1.0's, which the constraints
# take when PSE_PERIOD_PS is unset.
FLOW_VS_SIGNOFF_1150_REVISION := grade
FLOW_VS_SIGNOFF_metal_REVISION := metal
FLOW_VS_SIGNOFF_p8_REVISION := p8

# slice views that each set's top is timed with
FLOW_VS_SIGNOFF_1150_SLICE_VIEWS := $(BUILD)/pse_slice_1150/views
FLOW_VS_SIGNOFF_metal_SLICE_VIEWS := $(BUILD)/pse_slice_metal/views
FLOW_VS_SIGNOFF_p8_SLICE_VIEWS := $(BUILD)/pse_slice_p8/views

# final layouts; empty FLOW_VS_SIGNOFF_LAYOUTS, or one set's list, to compare
# what is built without a rebuild
FLOW_VS_SIGNOFF_1150_LAYOUTS ?= $(BUILD)/pse_slice_1150/final.odb $(BUILD)/pse_top_1150/final.odb \
	$(foreach corner,slow fast,$(FLOW_VS_SIGNOFF_1150_SLICE_VIEWS)/pse_slice_$(corner).lib)
FLOW_VS_SIGNOFF_metal_LAYOUTS ?= $(BUILD)/pse_slice_metal/final.odb $(BUILD)/pse_top_spare/final.odb $(BUILD)/pse_top_metal/final.def \
	$(foreach corner,slow fast,$(FLOW_VS_SIGNOFF_metal_SLICE_VIEWS)/pse_slice_$(corner).lib)
FLOW_VS_SIGNOFF_p8_LAYOUTS ?= $(BUILD)/pse_slice_p8/final.odb $(BUILD)/pse_top_p8/final.odb \
	$(foreach corner,slow fast,$(FLOW_VS_SIGNOFF_p8_SLICE_VIEWS)/pse_slice_$(corner).lib)
FLOW_VS_SIGNOFF_LAYOUTS ?= $(foreach set,$(FLOW_VS_SIGNOFF_SETS),$(FLOW_VS_SIGNOFF_$(set)_LAYOUTS))
flow_vs_signoff_layouts = $(filter $(FLOW_VS_SIGNOFF_$1_LAYOUTS),$(FLOW_VS_SIGNOFF_LAYOUTS))

# each level: its set, what is compared, sign-off's parasitics and the slice
# views that sign-off read with the top
$(foreach set,$(FLOW_VS_SIGNOFF_SETS),$(foreach level,$(FLOW_VS_SIGNOFF_$(set)),\
	$(eval $(level)_SET := $(set))\
	$(eval $(level)_SS_SPEF ?= $(BUILD)/signoff/$(level)/parasitics/SS.spef)\
	$(eval $(level)_FF_SPEF ?= $(BUILD)/signoff/$(level)/parasitics/FF.spef)))
$(foreach set,$(FLOW_VS_SIGNOFF_SETS),\
	$(eval $(word 1,$(FLOW_VS_SIGNOFF_$(set)))_COMPARED := slice constraints/pse_slice_func.sdc)\
	$(eval $(word 2,$(FLOW_VS_SIGNOFF_$(set)))_COMPARED := top constraints/pse_top_func.sdc)\
	$(eval $(word 2,$(FLOW_VS_SIGNOFF_$(set)))_SIGNED_VIEWS := \
		$(foreach corner,slow fast,$(FLOW_VS_SIGNOFF_$(set)_SLICE_VIEWS)/pse_slice_$(corner).lib)))

# The flow side of a level opens its own final database in the settings that
# its stages ran with. The metal slice's stage ran in the spare slice's
# settings, and the metal top is the spare top's database with the metal
# slice's views.
pse_slice_metal_FLOW_ENV = $(pse_slice_spare_ENV)
pse_top_metal_FLOW_ENV = $(pse_top_spare_ENV)
pse_top_metal_FLOW_DIR := $(BUILD)/pse_top_spare
flow_vs_signoff_env = $(or $($1_FLOW_ENV),$($1_ENV))
flow_vs_signoff_dir = $(or $($1_FLOW_DIR),$(BUILD)/$1)

flow_vs_signoff_period_ps = $($(FLOW_VS_SIGNOFF_$($1_SET)_REVISION)_PERIOD_PS)
flow_vs_signoff_period = $($(FLOW_VS_SIGNOFF_$($1_SET)_REVISION)_PERIOD_ENV)
flow_vs_signoff_slice_views = $(FLOW_VS_SIGNOFF_$($1_SET)_SLICE_VIEWS)

# the period and the levels' settings are read late, since the make rules of
# the grade, the derivative and the spare base come after this file
# $(call sign_off_ends,LEVEL,CORNER,SPEF)
sign_off_ends = $(call flow_vs_signoff_period,$1) SIDE=signoff LEVEL=$(word 1,$($1_COMPARED)) SDC=$(word 2,$($1_COMPARED)) \
	CORNER=$2 SPEF=$3 DEF=$(BUILD)/$1/final.def SLICE_VIEWS=$(call flow_vs_signoff_slice_views,$1) \
	LIBERTY_COPIES=$(BUILD)/signoff/$1/liberty OUT=$(FLOW_VS_SIGNOFF)/$1/signoff_$2.tsv \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 checks/flow_vs_signoff.tcl > $(FLOW_VS_SIGNOFF)/$1/signoff_$2.log 2>&1

# $(call flow_ends,LEVEL)
flow_ends = $(call flow_vs_signoff_period,$1) SIDE=flow LEVEL=$(word 1,$($1_COMPARED)) BUILD_DIR=$(call flow_vs_signoff_dir,$1) \
	SLICE_VIEWS=$(call flow_vs_signoff_slice_views,$1) $(call flow_vs_signoff_env,$1) OUT=$(FLOW_VS_SIGNOFF)/$1/flow.tsv \
	$(LAYOUT) -exit -no_splash -threads 1 checks/flow_vs_signoff.tcl > $(FLOW_VS_SIGNOFF)/$1/flow.log 2>&1

define flow_vs_signoff
flow-vs-signoff-$1: $(call flow_vs_signoff_layouts,$($1_SET))
	@mkdir -p $(FLOW_VS_SIGNOFF)/$1
	@rm -f $(FLOW_VS_SIGNOFF)/$1/*.tsv $(FLOW_VS_SIGNOFF)/$1/summary.txt
	@$$(call sign_off_ends,$1,slow,$$($1_SS_SPEF)) & slow=$$$$!; \
	$$(call sign_off_ends,$1,fast,$$($1_FF_SPEF)) & fast=$$$$!; \
	$$(call flow_ends,$1) & flow=$$$$!; \
	for session in slow fast flow; do \
	    log=$(FLOW_VS_SIGNOFF)/$1/$$$$([ $$$$session = flow ] && echo flow || echo signoff_$$$$session).log; \
	    wait $$$${!session} || { echo "session $$$$session of $1 failed:"; grep -m3 -i error $$$$log || tail -3 $$$$log; }; \
	done
	@$(PYTHON) checks/flow_vs_signoff.py --name $1 --period $$(call flow_vs_signoff_period_ps,$1) \
	--setup $(FLOW_VS_SIGNOFF)/$1/signoff_slow.tsv --hold $(FLOW_VS_SIGNOFF)/$1/signoff_fast.tsv \
	--flow $(FLOW_VS_SIGNOFF)/$1/flow.tsv --report $(BUILD)/signoff/$1/report.json \
	--layout $(BUILD)/$1/final.def $(foreach view,$($1_SIGNED_VIEWS),--layout $(view)) \
	--setup-bounds $(FLOW_VS_SIGNOFF_SETUP_BOUNDS) --hold-bounds $(FLOW_VS_SIGNOFF_HOLD_BOUNDS) \
	--summary $(FLOW_VS_SIGNOFF)/$1/summary.txt

.PHONY: flow-vs-signoff-$1
endef

$(foreach set,$(FLOW_VS_SIGNOFF_SETS),$(foreach level,$(FLOW_VS_SIGNOFF_$(set)),$(eval $(call flow_vs_signoff,$(level)))))

# both levels of a set run, one after the other, and the target fails if
# either does
$(addprefix flow-vs-signoff-,$(FLOW_VS_SIGNOFF_SETS)): flow-vs-signoff-%:
	@failed=""; \
	for level in $(FLOW_VS_SIGNOFF_$*); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-vs-signoff-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flow against sign-off:$$failed"; exit 1; fi; \
	echo "PASS flow against sign-off: every end of $(word 1,$(FLOW_VS_SIGNOFF_$*)) and $(word 2,$(FLOW_VS_SIGNOFF_$*)) on both sides"

# the grade's slice compared on sign-off's slow parasitics cut in half; it
# must fail
FLOW_VS_SIGNOFF_FAULTS := $(FLOW_VS_SIGNOFF)/faults

flow-vs-signoff-1150-fault: $(call flow_vs_signoff_layouts,1150)
	@mkdir -p $(FLOW_VS_SIGNOFF_FAULTS)
	head -c $$(( $$(stat -c %s $(pse_slice_1150_SS_SPEF)) / 2 )) $(pse_slice_1150_SS_SPEF) > $(FLOW_VS_SIGNOFF_FAULTS)/cut_SS.spef
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_VS_SIGNOFF=$(FLOW_VS_SIGNOFF_FAULTS) FLOW_VS_SIGNOFF_LAYOUTS= \
	    pse_slice_1150_SS_SPEF=$(FLOW_VS_SIGNOFF_FAULTS)/cut_SS.spef flow-vs-signoff-pse_slice_1150; then \
	    echo "FAIL flow against sign-off passed cut parasitics"; exit 1; fi
	@echo "PASS flow against sign-off failed on cut parasitics"

.PHONY: $(addprefix flow-vs-signoff-,$(FLOW_VS_SIGNOFF_SETS)) flow-vs-signoff-1150-fault

# every end of each level of the speed grade timed twice: by sign-off's
# timer on its own parasitics at SS and FF, and by the router's timer as the
# final stage reports it; the three sessions of a level run side by side, one
# thread each
FLOW_VS_SIGNOFF ?= $(BUILD)/flow_vs_signoff
FLOW_VS_SIGNOFF_SETUP_BOUNDS ?= 100 200
FLOW_VS_SIGNOFF_HOLD_BOUNDS ?= 15 40

# final layouts; empty them to compare what is built without a rebuild
FLOW_VS_SIGNOFF_SLICE_VIEWS := $(BUILD)/pse_slice_1150/views
FLOW_VS_SIGNOFF_LAYOUTS ?= $(BUILD)/pse_slice_1150/final.odb $(BUILD)/pse_top_1150/final.odb \
	$(foreach corner,slow fast,$(FLOW_VS_SIGNOFF_SLICE_VIEWS)/pse_slice_$(corner).lib)

pse_slice_1150_COMPARED := slice constraints/pse_slice_func.sdc
pse_top_1150_COMPARED := top constraints/pse_top_func.sdc
pse_slice_1150_SS_SPEF ?= $(BUILD)/signoff/pse_slice_1150/parasitics/SS.spef
pse_slice_1150_FF_SPEF ?= $(BUILD)/signoff/pse_slice_1150/parasitics/FF.spef
pse_top_1150_SS_SPEF ?= $(BUILD)/signoff/pse_top_1150/parasitics/SS.spef
pse_top_1150_FF_SPEF ?= $(BUILD)/signoff/pse_top_1150/parasitics/FF.spef
pse_top_1150_SIGNED_VIEWS := $(foreach corner,slow fast,$(FLOW_VS_SIGNOFF_SLICE_VIEWS)/pse_slice_$(corner).lib)

# the grade's period and settings are read late, since its make rules come
# after this file
# $(call sign_off_ends,LEVEL,CORNER,SPEF)
sign_off_ends = SIDE=signoff LEVEL=$(word 1,$($1_COMPARED)) SDC=$(word 2,$($1_COMPARED)) CORNER=$2 SPEF=$3 \
	DEF=$(BUILD)/$1/final.def SLICE_VIEWS=$(FLOW_VS_SIGNOFF_SLICE_VIEWS) LIBERTY_COPIES=$(BUILD)/signoff/$1/liberty \
	PSE_PERIOD_PS=$(GRADE_1150_PERIOD_PS) OUT=$(FLOW_VS_SIGNOFF)/$1/signoff_$2.tsv \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 checks/flow_vs_signoff.tcl > $(FLOW_VS_SIGNOFF)/$1/signoff_$2.log 2>&1

# $(call flow_ends,LEVEL)
flow_ends = SIDE=flow LEVEL=$(word 1,$($1_COMPARED)) BUILD_DIR=$(BUILD)/$1 SLICE_VIEWS=$(FLOW_VS_SIGNOFF_SLICE_VIEWS) \
	$($1_ENV) OUT=$(FLOW_VS_SIGNOFF)/$1/flow.tsv \
	$(LAYOUT) -exit -no_splash -threads 1 checks/flow_vs_signoff.tcl > $(FLOW_VS_SIGNOFF)/$1/flow.log 2>&1

define flow_vs_signoff
flow-vs-signoff-$1: $(FLOW_VS_SIGNOFF_LAYOUTS)
	@mkdir -p $(FLOW_VS_SIGNOFF)/$1
	@rm -f $(FLOW_VS_SIGNOFF)/$1/*.tsv $(FLOW_VS_SIGNOFF)/$1/summary.txt
	@$$(call sign_off_ends,$1,slow,$$($1_SS_SPEF)) & slow=$$$$!; \
	$$(call sign_off_ends,$1,fast,$$($1_FF_SPEF)) & fast=$$$$!; \
	$$(call flow_ends,$1) & flow=$$$$!; \
	for session in slow fast flow; do \
	    log=$(FLOW_VS_SIGNOFF)/$1/$$$$([ $$$$session = flow ] && echo flow || echo signoff_$$$$session).log; \
	    wait $$$${!session} || { echo "session $$$$session of $1 failed:"; grep -m3 -i error $$$$log || tail -3 $$$$log; }; \
	done
	@$(PYTHON) checks/flow_vs_signoff.py --name $1 --period $$(GRADE_1150_PERIOD_PS) \
	--setup $(FLOW_VS_SIGNOFF)/$1/signoff_slow.tsv --hold $(FLOW_VS_SIGNOFF)/$1/signoff_fast.tsv \
	--flow $(FLOW_VS_SIGNOFF)/$1/flow.tsv --report $(BUILD)/signoff/$1/report.json \
	--layout $(BUILD)/$1/final.def $(foreach view,$($1_SIGNED_VIEWS),--layout $(view)) \
	--setup-bounds $(FLOW_VS_SIGNOFF_SETUP_BOUNDS) --hold-bounds $(FLOW_VS_SIGNOFF_HOLD_BOUNDS) \
	--summary $(FLOW_VS_SIGNOFF)/$1/summary.txt

.PHONY: flow-vs-signoff-$1
endef

$(foreach level,pse_slice_1150 pse_top_1150,$(eval $(call flow_vs_signoff,$(level))))

# both levels run, and the target fails if either does
flow-vs-signoff-1150:
	@failed=""; \
	for level in pse_slice_1150 pse_top_1150; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-vs-signoff-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flow against sign-off:$$failed"; exit 1; fi; \
	echo "PASS flow against sign-off: every end of pse_slice_1150 and pse_top_1150 on both sides"

# the slice compared on sign-off's slow parasitics cut in half; it must fail
FLOW_VS_SIGNOFF_FAULTS := $(FLOW_VS_SIGNOFF)/faults

flow-vs-signoff-1150-fault: $(FLOW_VS_SIGNOFF_LAYOUTS)
	@mkdir -p $(FLOW_VS_SIGNOFF_FAULTS)
	head -c $$(( $$(stat -c %s $(pse_slice_1150_SS_SPEF)) / 2 )) $(pse_slice_1150_SS_SPEF) > $(FLOW_VS_SIGNOFF_FAULTS)/cut_SS.spef
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_VS_SIGNOFF=$(FLOW_VS_SIGNOFF_FAULTS) FLOW_VS_SIGNOFF_LAYOUTS= \
	    pse_slice_1150_SS_SPEF=$(FLOW_VS_SIGNOFF_FAULTS)/cut_SS.spef flow-vs-signoff-pse_slice_1150; then \
	    echo "FAIL flow against sign-off passed cut parasitics"; exit 1; fi
	@echo "PASS flow against sign-off failed on cut parasitics"

.PHONY: flow-vs-signoff-1150 flow-vs-signoff-1150-fault

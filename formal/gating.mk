GATING := $(BUILD)/gating_proofs
GATED_RTL ?= $(BUILD)/gated/rtl
GATING_TIMEOUT ?= 1800
GATING_SOLVERS ?= 2
GATING_ENGINE ?= smtbmc z3
GATING_DEPTH ?= 4
GATING_FAULT_DEPTH ?= 40

# units whose gates are all held, since a unit with a narrowed group has no such proof
GATING_UNITS := pse_slice_buffer pse_slice_decision pse_slice_cfg pse_queue pse_merge pse_bridge pse_regs

# the parameters of every instance in the design, one pair of copies each
GATING_PARAMETERS_pse_slice_buffer := WIDTH=47 WIDTH=58
GATING_PARAMETERS_pse_queue := WIDTH=47 WIDTH=61

# a gated folder given on the command line is taken as it stands
GATING_RTL_DONE := $(BUILD)/eco/rtl.done $(if $(filter $(BUILD)/gated/rtl,$(GATED_RTL)),$(BUILD)/gated/rtl.done)

# a unit whose registers agree only once a reset has run sets GATING_RESET_CYCLES_unit, and
# GATING_DEPTH_unit above twice that, since a cycle takes two steps
gating_depth = $(or $(GATING_DEPTH_$1),$(GATING_DEPTH))

# $(call gating_miter,UNIT,GATED FOLDER,OUTPUT,NAME,OPTIONS)
gating_miter = $(PYTHON) formal/gating/miter.py $1 --output $3 --ungated $(BUILD)/eco/rtl/*.sv --gated $2/*.sv \
	--macro formal/free_regfile_64x64.v --icg models/ICGx1_ASAP7_75t_L.v --clock-source formal/clock_source.v \
	$(addprefix --parameters ,$(GATING_PARAMETERS_$1)) --reset-cycles $(or $(GATING_RESET_CYCLES_$1),0) \
	--engine '$(GATING_ENGINE)' --timeout $(GATING_TIMEOUT) $5 > $3.log 2>&1 \
	|| { echo "FAIL $4: $$(tail -n 1 $3.log)"; exit 1; }

# $(call gating_run,NAME,OUTPUT,OPTIONS)
gating_run = $(PYTHON) formal/gating/run.py $1 $2/proof.sby --timeout $(GATING_TIMEOUT) --solvers $(GATING_SOLVERS) $3

# one unit, gated against ungated
gating-proof-%: $(GATING_RTL_DONE) FORCE
	@rm -rf $(GATING)/$* $(GATING)/$*.log
	@mkdir -p $(GATING)
	@$(call gating_miter,$*,$(GATED_RTL),$(GATING)/$*,$*,--depth $(call gating_depth,$*))
	@$(call gating_run,$*,$(GATING)/$*)

gating-proofs: $(addprefix gating-proof-,$(GATING_UNITS))
	@echo "PASS gating-proofs: $(words $(GATING_UNITS)) units proved equal to their ungated form"

# a copy whose enable leaves out one load branch, on which the proof must fail and
# a bounded search on the outputs and macro pins alone must find the difference
gating-fault-%: $(GATING_RTL_DONE) FORCE
	@rm -rf $(GATING)/fault/$* $(GATING)/fault/$*.log
	@mkdir -p $(GATING)/fault/$*/rtl
	@cp $(GATED_RTL)/*.sv $(GATING)/fault/$*/rtl/
	@patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(GATING)/fault/$*/rtl < tests/cases/gating/$*.patch \
	|| { echo "FAIL fault_$*: tests/cases/gating/$*.patch does not apply"; exit 1; }
	@$(call gating_miter,$*,$(GATING)/fault/$*/rtl,$(GATING)/fault/$*/proof,fault_$*,--depth $(call gating_depth,$*))
	@$(call gating_run,fault_$*,$(GATING)/fault/$*/proof,--expect counterexample)
	@$(call gating_miter,$*,$(GATING)/fault/$*/rtl,$(GATING)/fault/$*/outputs,fault_$*_outputs,\
	--depth $(GATING_FAULT_DEPTH) --outputs-only)
	@$(call gating_run,fault_$*_outputs,$(GATING)/fault/$*/outputs,--expect counterexample)

gating-proofs-fault: $(addprefix gating-fault-,$(GATING_UNITS))
	@echo "PASS gating-proofs-fault: every unit's proof gave a counterexample on its bad input"

.PHONY: gating-proofs gating-proofs-fault

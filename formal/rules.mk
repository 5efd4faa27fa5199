FORMAL := $(BUILD)/formal
FORMAL_RUNS := $(FORMAL)/runs
FORMAL_TIMEOUT ?= 1200
formal_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$1.json"))["files"]))')
FORMAL_SLICE_RTL := $(call formal_files,pse_slice)
FORMAL_TOP_RTL := rtl/pse_clock_gate.sv rtl/pse_clock_div.sv rtl/pse_reset.sv rtl/pse_bridge.sv rtl/pse_regs.sv
FORMAL_PROVE = @$(PYTHON) formal/prove.py --output $(FORMAL_RUNS) --timeout $(FORMAL_TIMEOUT)

# registers that a mutant changes
FORMAL_EXCEPT_p1_valid := u_update.p1_valid u_update.p2_valid
FORMAL_EXCEPT_clear_index := u_update.clear_index u_update.p1_index u_update.p2_index
FORMAL_RTL_bridge_start := $(FORMAL_TOP_RTL)

# mutated copies, renamed or alone
$(FORMAL)/%/miter.done: $(FORMAL_SLICE_RTL) formal/mutate.py
	@rm -rf $(FORMAL)/$*/miter
	@mkdir -p $(FORMAL)/$*/miter
	$(PYTHON) formal/mutate.py $* $(FORMAL)/$*/miter $(FORMAL_SLICE_RTL)
	@touch $@

$(FORMAL)/%/alone.done: $(FORMAL_SLICE_RTL) $(FORMAL_TOP_RTL) formal/mutate.py
	@rm -rf $(FORMAL)/$*/alone
	@mkdir -p $(FORMAL)/$*/alone
	$(PYTHON) formal/mutate.py --keep-names $* $(FORMAL)/$*/alone $(or $(FORMAL_RTL_$*),$(FORMAL_SLICE_RTL))
	@touch $@

# registers of the original slice
$(FORMAL)/slice.json: $(FORMAL_SLICE_RTL) formal/free_regfile_128x64.v
	@mkdir -p $(@D)
	yosys -q -l $(FORMAL)/slice.log -p 'read_verilog -formal formal/free_regfile_128x64.v' \
	-p 'read_slang --top pse_slice $(FORMAL_SLICE_RTL)' -p 'proc; opt_clean; write_json $@' > /dev/null

$(FORMAL)/%/equal.done: $(FORMAL)/slice.json $(FORMAL)/%/miter.done formal/equal_registers.py
	$(PYTHON) formal/equal_registers.py $< $(FORMAL)/$*/miter/equal_registers.svh $(addprefix --except ,$(FORMAL_EXCEPT_$*))
	@touch $@

# comparison of two slices; $(call formal_miter,MUTANT)
formal_miter = --top formal_slice_miter --verilog formal/free_regfile_128x64.v \
	$(addprefix --sv ,$(FORMAL_SLICE_RTL) rtl/pse_reset.sv $(addprefix $(FORMAL)/$1/miter/,$(notdir $(FORMAL_SLICE_RTL)))) \
	--sv formal/reset_rule.sv --sv formal/slice_reset.sv --sv formal/slice_miter.sv --script formal/share_macros.ys \
	--zero-start --define FORMAL_ZERO_START --include $(FORMAL)/$1/miter

# one slice; $(call formal_alone,RTL)
formal_alone = --top formal_slice_alone --verilog formal/free_regfile_128x64.v \
	$(addprefix --sv ,$1 rtl/pse_reset.sv formal/reset_rule.sv formal/slice_reset.sv formal/slice_alone.sv)

# register file and bridge; $(call formal_top,RTL)
formal_top = --top formal_config_access --multiclock --engine 'abc pdr' \
	--verilog formal/clock_source.v --verilog models/ICGx1_ASAP7_75t_L.v \
	$(addprefix --sv ,$1 formal/reset_rule.sv formal/config_rule.sv formal/config_access.sv)

FORMAL_P1_VALID_RULE := --sv formal/p1_valid_rule.sv --sv formal/p1_valid.sv
FORMAL_RATE_REPLACE_RULE := --sv formal/config_rule.sv --sv formal/rate_replace_rule.sv --sv formal/rate_replace.sv
FORMAL_CLEAR_SWEEP_RULE := --verilog formal/free_index.v --sv formal/clear_sweep_rule.sv --sv formal/clear_sweep.sv

# u_update.p1_valid stuck at 1
formal-run-p1_valid_miter: $(FORMAL)/p1_valid/equal.done
	$(FORMAL_PROVE) p1_valid_miter --depth 4 $(call formal_miter,p1_valid) $(FORMAL_P1_VALID_RULE)

formal-run-p1_valid_rule_any:
	$(FORMAL_PROVE) p1_valid_rule_any --engine 'abc pdr' $(call formal_alone,$(FORMAL_SLICE_RTL)) $(FORMAL_P1_VALID_RULE)

formal-p1-valid: formal-run-p1_valid_miter formal-run-p1_valid_rule_any
	@echo "PASS formal-p1-valid: u_update.p1_valid stuck at 1 is never seen at the slice's pins"

# u_rate.replace[61] stuck at 0
formal-run-rate_replace_miter: $(FORMAL)/rate_replace/equal.done
	$(FORMAL_PROVE) rate_replace_miter $(call formal_miter,rate_replace) $(FORMAL_RATE_REPLACE_RULE) \
	--define FORMAL_ASSUME_RULE

formal-run-rate_replace_rule:
	$(FORMAL_PROVE) rate_replace_rule --engine 'abc pdr' $(call formal_alone,$(FORMAL_SLICE_RTL)) $(FORMAL_RATE_REPLACE_RULE) \
	--zero-start --define FORMAL_ZERO_START

formal-run-rate_replace_rule_any:
	$(FORMAL_PROVE) rate_replace_rule_any --engine 'abc pdr' $(call formal_alone,$(FORMAL_SLICE_RTL)) $(FORMAL_RATE_REPLACE_RULE)

formal-run-config_access:
	$(FORMAL_PROVE) config_access $(call formal_top,$(FORMAL_TOP_RTL))

formal-rate-replace: formal-run-rate_replace_miter formal-run-rate_replace_rule formal-run-rate_replace_rule_any \
	formal-run-config_access
	@echo "PASS formal-rate-replace: u_rate.replace[61] stuck at 0 is never seen at the slice's pins"

# u_update.clear_index[3] inverted
FORMAL_CLEAR_INDEX_ALONE := $(addprefix $(FORMAL)/clear_index/alone/,$(notdir $(FORMAL_SLICE_RTL)))

formal-run-clear_index_miter: $(FORMAL)/clear_index/equal.done
	$(FORMAL_PROVE) clear_index_miter $(call formal_miter,clear_index) --parameter CLEAR_ADDRESS=0 \
	--sv formal/clear_index_rule.sv --sv formal/clear_index.sv

formal-run-clear_sweep:
	$(FORMAL_PROVE) clear_sweep --engine 'abc pdr' $(call formal_alone,$(FORMAL_SLICE_RTL)) $(FORMAL_CLEAR_SWEEP_RULE) \
	--zero-start --define FORMAL_ZERO_START

formal-run-clear_sweep_mutant: $(FORMAL)/clear_index/alone.done
	$(FORMAL_PROVE) clear_sweep_mutant --engine 'abc pdr' $(call formal_alone,$(FORMAL_CLEAR_INDEX_ALONE)) \
	$(FORMAL_CLEAR_SWEEP_RULE) --zero-start --define FORMAL_ZERO_START

formal-run-clear_sweep_any:
	$(FORMAL_PROVE) clear_sweep_any --engine 'abc pdr' $(call formal_alone,$(FORMAL_SLICE_RTL)) $(FORMAL_CLEAR_SWEEP_RULE)

formal-run-clear_sweep_mutant_any: $(FORMAL)/clear_index/alone.done
	$(FORMAL_PROVE) clear_sweep_mutant_any --engine 'abc pdr' $(call formal_alone,$(FORMAL_CLEAR_INDEX_ALONE)) \
	$(FORMAL_CLEAR_SWEEP_RULE)

formal-clear-index: formal-run-clear_index_miter formal-run-clear_sweep formal-run-clear_sweep_mutant \
	formal-run-clear_sweep_any formal-run-clear_sweep_mutant_any
	@echo "PASS formal-clear-index: u_update.clear_index[3] inverted is never seen at the slice's pins"

formal-mutants: formal-p1-valid formal-rate-replace formal-clear-index
	@echo "PASS formal-mutants: the top's three survivors are proved unobservable"

# bad inputs, each ending in a counterexample
formal-run-fault_decision_send: $(FORMAL)/decision_send/equal.done
	$(FORMAL_PROVE) fault_decision_send --expect counterexample --mode bmc --depth 30 $(call formal_miter,decision_send)

formal-run-fault_clear_address: $(FORMAL)/clear_index/equal.done
	$(FORMAL_PROVE) fault_clear_address --expect counterexample --mode bmc --depth 8 $(call formal_miter,clear_index) \
	--parameter CLEAR_ADDRESS=1 --sv formal/clear_index_rule.sv --sv formal/clear_index.sv

formal-run-fault_p1_valid_rule: $(FORMAL)/issue_early/alone.done
	$(FORMAL_PROVE) fault_p1_valid_rule --expect counterexample --engine 'abc pdr' \
	$(call formal_alone,$(addprefix $(FORMAL)/issue_early/alone/,$(notdir $(FORMAL_SLICE_RTL)))) $(FORMAL_P1_VALID_RULE)

formal-run-fault_rate_replace_rule:
	$(FORMAL_PROVE) fault_rate_replace_rule --expect counterexample --engine 'abc pdr' \
	$(call formal_alone,$(FORMAL_SLICE_RTL)) $(FORMAL_RATE_REPLACE_RULE) --zero-start --define FORMAL_ZERO_START \
	--define FORMAL_CONFIG_SPACING=4

formal-run-fault_config_access: $(FORMAL)/bridge_start/alone.done
	$(FORMAL_PROVE) fault_config_access --expect counterexample \
	$(call formal_top,$(addprefix $(FORMAL)/bridge_start/alone/,$(notdir $(FORMAL_TOP_RTL))))

formal-run-fault_clear_sweep: $(FORMAL)/clear_short/alone.done
	$(FORMAL_PROVE) fault_clear_sweep --expect counterexample --engine 'abc pdr' \
	$(call formal_alone,$(addprefix $(FORMAL)/clear_short/alone/,$(notdir $(FORMAL_SLICE_RTL)))) \
	$(FORMAL_CLEAR_SWEEP_RULE) --zero-start --define FORMAL_ZERO_START

formal-mutants-fault: formal-run-fault_decision_send formal-run-fault_clear_address formal-run-fault_p1_valid_rule \
	formal-run-fault_rate_replace_rule formal-run-fault_config_access formal-run-fault_clear_sweep
	@echo "PASS formal-mutants-fault: every proof gave a counterexample on its bad input"

.PHONY: formal-mutants formal-mutants-fault formal-p1-valid formal-rate-replace formal-clear-index \
	$(addprefix formal-run-,p1_valid_miter p1_valid_rule_any rate_replace_miter rate_replace_rule \
	rate_replace_rule_any config_access clear_index_miter clear_sweep clear_sweep_mutant clear_sweep_any \
	clear_sweep_mutant_any fault_decision_send fault_clear_address fault_p1_valid_rule \
	fault_rate_replace_rule fault_config_access fault_clear_sweep)

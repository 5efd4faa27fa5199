FORMAL_GATED := $(BUILD)/formal_gated
FORMAL_GATED_RUNS := $(FORMAL_GATED)/runs
FORMAL_GATED_RTL ?= $(BUILD)/gated/rtl
FORMAL_GATED_SLICE_RTL = $(addprefix $(FORMAL_GATED_RTL)/,$(notdir $(call formal_files,pse_slice_gated)))
FORMAL_GATED_TOP_RTL = $(addprefix $(FORMAL_GATED_RTL)/,$(notdir $(FORMAL_TOP_RTL)))
FORMAL_GATED_ICG := models/ICGx1_ASAP7_75t_L.v

# the RTL folder as make builds it; a folder given on the command line is taken as it stands
FORMAL_GATED_DONE := $(if $(filter $(BUILD)/gated/rtl,$(FORMAL_GATED_RTL)),$(BUILD)/gated/rtl.done)

# the decision queue's last entry has a shift branch that is never taken, with
# an index past the end
FORMAL_GATED_PROVE = @$(PYTHON) formal/prove.py --output $(FORMAL_GATED_RUNS) --timeout $(FORMAL_TIMEOUT) \
	--slang-option=-Wno-index-oob

# registers that a mutant changes; dec_data also loads from the tree while no
# decision is sent
FORMAL_GATED_COST_RESULT = $(addprefix g_cost[$1].g_column.u_cost.,cost eligible sum label newest_mark) \
	$(addprefix u_tree.,leaf_eligible leaf_select leaf_cost leaf_sum leaf_label leaf_mark) dec_data
FORMAL_GATED_EXCEPT_p1_valid_gated := u_update.p1_valid u_update.p2_valid
FORMAL_GATED_EXCEPT_w_valid := u_update.p1_valid u_update.p2_valid
FORMAL_GATED_EXCEPT_clear_index = $(FORMAL_EXCEPT_clear_index)
FORMAL_GATED_EXCEPT_cost_reset := $(call FORMAL_GATED_COST_RESULT,2)
FORMAL_GATED_EXCEPT_cost_reset_13 := $(call FORMAL_GATED_COST_RESULT,13)
FORMAL_GATED_EXCEPT_cost_enable := $(call FORMAL_GATED_COST_RESULT,13)

# mutated copies, renamed or alone
$(FORMAL_GATED)/%/miter.done: $(FORMAL_GATED_DONE) formal/mutate.py
	@rm -rf $(FORMAL_GATED)/$*/miter
	@mkdir -p $(FORMAL_GATED)/$*/miter
	$(PYTHON) formal/mutate.py $* $(FORMAL_GATED)/$*/miter $(FORMAL_GATED_SLICE_RTL)
	@touch $@

$(FORMAL_GATED)/%/alone.done: $(FORMAL_GATED_DONE) formal/mutate.py
	@rm -rf $(FORMAL_GATED)/$*/alone
	@mkdir -p $(FORMAL_GATED)/$*/alone
	$(PYTHON) formal/mutate.py --keep-names $* $(FORMAL_GATED)/$*/alone $(FORMAL_GATED_SLICE_RTL)
	@touch $@

# registers of the original gated slice; the gates' latches stay inside their cell model
$(FORMAL_GATED)/slice.json: $(FORMAL_GATED_DONE) formal/free_regfile_128x64.v
	@mkdir -p $(@D)
	yosys -q -l $(FORMAL_GATED)/slice.log -p 'read_verilog -formal formal/free_regfile_128x64.v $(FORMAL_GATED_ICG)' \
	-p 'read_slang -Wno-index-oob --top pse_slice $(FORMAL_GATED_SLICE_RTL)' -p 'proc; opt_clean; write_json $@' > /dev/null

$(FORMAL_GATED)/%/equal.done: $(FORMAL_GATED)/slice.json $(FORMAL_GATED)/%/miter.done formal/equal_registers.py
	$(PYTHON) formal/equal_registers.py $< $(FORMAL_GATED)/$*/miter/equal_registers.svh \
	$(addprefix --except ,$(FORMAL_GATED_EXCEPT_$*)) --masked
	@touch $@

# Each gate's latch and AND are turned into a clock enable of the registers
# behind it (clock_gates.ys), which is exact for a latch that is open while
# the clock is low, and keeps the slice proofs on one clock.
formal_gated_miter = --top formal_slice_miter --verilog formal/free_regfile_128x64.v --verilog $(FORMAL_GATED_ICG) \
	$(addprefix --sv ,$(FORMAL_GATED_SLICE_RTL) $(FORMAL_GATED_RTL)/pse_reset.sv \
	$(addprefix $(FORMAL_GATED)/$1/miter/,$(notdir $(FORMAL_GATED_SLICE_RTL)))) \
	--sv formal/reset_rule.sv --sv formal/slice_reset.sv --sv formal/slice_miter.sv \
	--script formal/share_macros.ys --script formal/clock_gates.ys \
	--zero-start --define FORMAL_ZERO_START --include $(FORMAL_GATED)/$1/miter

formal_gated_alone = --top formal_slice_alone --verilog formal/free_regfile_128x64.v --verilog $(FORMAL_GATED_ICG) \
	$(addprefix --sv ,$1 $(FORMAL_GATED_RTL)/pse_reset.sv formal/reset_rule.sv formal/slice_reset.sv formal/slice_alone.sv) \
	--script formal/clock_gates.ys

FORMAL_GATED_ALONE = $(addprefix $(FORMAL_GATED)/$1/alone/,$(notdir $(FORMAL_GATED_SLICE_RTL)))

# u_update.p1_valid stuck at 1, which also holds both write register gates open
formal-run-gated_p1_valid_miter: $(FORMAL_GATED)/p1_valid_gated/equal.done
	$(FORMAL_GATED_PROVE) gated_p1_valid_miter --depth 4 $(call formal_gated_miter,p1_valid_gated) $(FORMAL_P1_VALID_RULE)

formal-run-gated_p1_valid_rule_any: $(FORMAL_GATED_DONE)
	$(FORMAL_GATED_PROVE) gated_p1_valid_rule_any --engine 'abc pdr' $(call formal_gated_alone,$(FORMAL_GATED_SLICE_RTL)) \
	$(FORMAL_P1_VALID_RULE)

formal-gated-p1-valid: formal-run-gated_p1_valid_miter formal-run-gated_p1_valid_rule_any
	@echo "PASS formal-gated-p1-valid: u_update.p1_valid stuck at 1 is never seen at the gated slice's pins"

# u_rate.replace[61] stuck at 0
formal-run-gated_rate_replace_miter: $(FORMAL_GATED)/rate_replace/equal.done
	$(FORMAL_GATED_PROVE) gated_rate_replace_miter $(call formal_gated_miter,rate_replace) $(FORMAL_RATE_REPLACE_RULE) \
	--define FORMAL_ASSUME_RULE

formal-run-gated_rate_replace_rule: $(FORMAL_GATED_DONE)
	$(FORMAL_GATED_PROVE) gated_rate_replace_rule --engine 'abc pdr' $(call formal_gated_alone,$(FORMAL_GATED_SLICE_RTL)) \
	$(FORMAL_RATE_REPLACE_RULE) --zero-start --define FORMAL_ZERO_START

formal-run-gated_rate_replace_rule_any: $(FORMAL_GATED_DONE)
	$(FORMAL_GATED_PROVE) gated_rate_replace_rule_any --engine 'abc pdr' \
	$(call formal_gated_alone,$(FORMAL_GATED_SLICE_RTL)) $(FORMAL_RATE_REPLACE_RULE)

formal-run-gated_config_access: $(FORMAL_GATED_DONE)
	$(FORMAL_GATED_PROVE) gated_config_access $(call formal_top,$(FORMAL_GATED_TOP_RTL))

formal-gated-rate-replace: formal-run-gated_rate_replace_miter formal-run-gated_rate_replace_rule \
	formal-run-gated_rate_replace_rule_any formal-run-gated_config_access
	@echo "PASS formal-gated-rate-replace: u_rate.replace[61] stuck at 0 is never seen at the gated slice's pins"

# u_update.clear_index[3] inverted
formal-run-gated_clear_index_miter: $(FORMAL_GATED)/clear_index/equal.done
	$(FORMAL_GATED_PROVE) gated_clear_index_miter $(call formal_gated_miter,clear_index) --parameter CLEAR_ADDRESS=0 \
	--sv formal/clear_index_rule.sv --sv formal/clear_index.sv

formal-run-gated_clear_sweep: $(FORMAL_GATED_DONE)
	$(FORMAL_GATED_PROVE) gated_clear_sweep --engine 'abc pdr' $(call formal_gated_alone,$(FORMAL_GATED_SLICE_RTL)) \
	$(FORMAL_CLEAR_SWEEP_RULE) --zero-start --define FORMAL_ZERO_START

formal-run-gated_clear_sweep_mutant: $(FORMAL_GATED)/clear_index/alone.done
	$(FORMAL_GATED_PROVE) gated_clear_sweep_mutant --engine 'abc pdr' \
	$(call formal_gated_alone,$(call FORMAL_GATED_ALONE,clear_index)) $(FORMAL_CLEAR_SWEEP_RULE) \
	--zero-start --define FORMAL_ZERO_START

formal-run-gated_clear_sweep_any: $(FORMAL_GATED_DONE)
	$(FORMAL_GATED_PROVE) gated_clear_sweep_any --engine 'abc pdr' $(call formal_gated_alone,$(FORMAL_GATED_SLICE_RTL)) \
	$(FORMAL_CLEAR_SWEEP_RULE)

formal-run-gated_clear_sweep_mutant_any: $(FORMAL_GATED)/clear_index/alone.done
	$(FORMAL_GATED_PROVE) gated_clear_sweep_mutant_any --engine 'abc pdr' \
	$(call formal_gated_alone,$(call FORMAL_GATED_ALONE,clear_index)) $(FORMAL_CLEAR_SWEEP_RULE)

formal-gated-clear-index: formal-run-gated_clear_index_miter formal-run-gated_clear_sweep \
	formal-run-gated_clear_sweep_mutant formal-run-gated_clear_sweep_any formal-run-gated_clear_sweep_mutant_any
	@echo "PASS formal-gated-clear-index: u_update.clear_index[3] inverted is never seen at the gated slice's pins"

# gate enables that clock a group in more cycles, or in fewer where it loads
# nothing; every register stays equal
FORMAL_GATED_ENABLE_MUTANTS := decision_entry status_enable buffer_pointer buffer_entry buffer_entry_7

formal-run-gated_%_miter: $(FORMAL_GATED)/%/equal.done
	$(FORMAL_GATED_PROVE) gated_$*_miter --depth 1 $(call formal_gated_miter,$*)

# the reset term of a cost unit's gate, or its whole enable; the unit's results
# and the tree leaves stay equal whenever the next stage reads them
formal-run-gated_cost_reset_miter: $(FORMAL_GATED)/cost_reset/equal.done
	$(FORMAL_GATED_PROVE) gated_cost_reset_miter $(call formal_gated_miter,cost_reset) --parameter DATA_WHEN_VALID=1 \
	--sv formal/cost_result_rule.sv --sv formal/cost_result.sv --define FORMAL_COST_COLUMN=2

formal-run-gated_cost_reset_13_miter: $(FORMAL_GATED)/cost_reset_13/equal.done
	$(FORMAL_GATED_PROVE) gated_cost_reset_13_miter $(call formal_gated_miter,cost_reset_13) --parameter DATA_WHEN_VALID=1 \
	--sv formal/cost_result_rule.sv --sv formal/cost_result.sv --define FORMAL_COST_COLUMN=13

formal-run-gated_cost_enable_miter: $(FORMAL_GATED)/cost_enable/equal.done
	$(FORMAL_GATED_PROVE) gated_cost_enable_miter $(call formal_gated_miter,cost_enable) --parameter DATA_WHEN_VALID=1 \
	--sv formal/cost_result_rule.sv --sv formal/cost_result.sv --define FORMAL_COST_COLUMN=13

# 'w_request | w_ack' stuck at 1 in u_update.w_valid: an idle stage w counts
# as valid, and its bypass and write register terms are zero
formal-run-gated_w_valid_miter: $(FORMAL_GATED)/w_valid/equal.done
	$(FORMAL_GATED_PROVE) gated_w_valid_miter --depth 4 $(call formal_gated_miter,w_valid) $(FORMAL_P1_VALID_RULE)

# config_mask[48] inverted in u_update.flag_clear is seen at the status
# register, so the comparison must end in a counterexample; it lies past the
# table clear, where PDR searches
formal-run-gated_flag_clear_miter: $(FORMAL_GATED)/flag_clear/equal.done
	$(FORMAL_GATED_PROVE) gated_flag_clear_miter --expect counterexample --engine 'abc pdr' \
	$(call formal_gated_miter,flag_clear) --sv formal/config_rule.sv --sv formal/config.sv

formal-gated-enables: $(addprefix formal-run-gated_,$(addsuffix _miter,$(FORMAL_GATED_ENABLE_MUTANTS) \
	cost_reset cost_reset_13 cost_enable w_valid))
	@echo "PASS formal-gated-enables: the gate enable survivors and w_valid are never seen at the gated slice's pins"

# a staging buffer entry of pse_queue at the top, against the unmutated unit;
# the unit's own checks assume its environment and are left out
FORMAL_GATED_QUEUE_RTL = $(addprefix $(FORMAL_GATED_RTL)/,pse_clock_gate.sv pse_regfile_64x64.sv pse_queue.sv)
FORMAL_GATED_QUEUE_EXCEPT_staging_first := staging_word

$(FORMAL_GATED)/queue/%/miter.done: $(FORMAL_GATED_DONE) formal/mutate.py
	@rm -rf $(FORMAL_GATED)/queue/$*/miter
	@mkdir -p $(FORMAL_GATED)/queue/$*/miter
	$(PYTHON) formal/mutate.py $* $(FORMAL_GATED)/queue/$*/miter $(FORMAL_GATED_QUEUE_RTL)
	@touch $@

$(FORMAL_GATED)/queue.json: $(FORMAL_GATED_DONE) formal/free_regfile_64x64.v
	@mkdir -p $(@D)
	yosys -q -l $(FORMAL_GATED)/queue.log -p 'read_verilog -formal formal/free_regfile_64x64.v $(FORMAL_GATED_ICG)' \
	-p 'read_slang --top pse_queue $(FORMAL_GATED_QUEUE_RTL)' -p 'proc; opt_clean; write_json $@' > /dev/null

$(FORMAL_GATED)/queue/%/equal.done: $(FORMAL_GATED)/queue.json $(FORMAL_GATED)/queue/%/miter.done formal/equal_registers.py
	$(PYTHON) formal/equal_registers.py $< $(FORMAL_GATED)/queue/$*/miter/equal_registers.svh --top pse_queue \
	$(addprefix --except ,$(FORMAL_GATED_QUEUE_EXCEPT_$*))
	@touch $@

# $(call formal_gated_queue,MUTANT,WIDTH)
formal_gated_queue = --top formal_queue_miter --verilog formal/free_regfile_64x64.v --verilog $(FORMAL_GATED_ICG) \
	$(addprefix --sv ,$(FORMAL_GATED_QUEUE_RTL) $(addprefix $(FORMAL_GATED)/queue/$1/miter/,$(notdir $(FORMAL_GATED_QUEUE_RTL)))) \
	--sv formal/queue_miter.sv --parameter WIDTH=$2 --script formal/queue_macros.ys --script formal/clock_gates.ys \
	--zero-start --define FORMAL_ZERO_START --include $(FORMAL_GATED)/queue/$1/miter

# '!rst_n' stuck at 0 in the gate enable of an ack queue staging entry
formal-run-gated_queue_reset_miter: $(FORMAL_GATED)/queue/queue_reset/equal.done
	$(FORMAL_GATED_PROVE) gated_queue_reset_miter --depth 1 $(call formal_gated_queue,queue_reset,61)

# write_first stuck at 1 as the condition of a request queue staging write
formal-run-gated_staging_first_miter: $(FORMAL_GATED)/queue/staging_first/equal.done
	$(FORMAL_GATED_PROVE) gated_staging_first_miter $(call formal_gated_queue,staging_first,47) \
	--sv formal/staging_rule.sv --sv formal/staging.sv

formal-gated-queue: formal-run-gated_queue_reset_miter formal-run-gated_staging_first_miter
	@echo "PASS formal-gated-queue: the staging buffer survivors are never seen at pse_queue's outputs"

formal-mutants-gated: formal-gated-p1-valid formal-gated-rate-replace formal-gated-clear-index formal-gated-enables \
	formal-gated-queue
	@echo "PASS formal-mutants-gated: the gated draw's survivors in the slice are proved unobservable"

# bad inputs, each ending in a counterexample
formal-run-gated_fault_decision_send: $(FORMAL_GATED)/decision_send/equal.done
	$(FORMAL_GATED_PROVE) gated_fault_decision_send --expect counterexample --mode bmc --depth 30 \
	$(call formal_gated_miter,decision_send)

formal-run-gated_fault_buffer_closed: $(FORMAL_GATED)/buffer_closed/equal.done
	$(FORMAL_GATED_PROVE) gated_fault_buffer_closed --expect counterexample --mode bmc --depth 30 \
	$(call formal_gated_miter,buffer_closed)

formal-run-gated_fault_cost_result: $(FORMAL_GATED)/cost_enable_compared/equal.done
	$(FORMAL_GATED_PROVE) gated_fault_cost_result --expect counterexample --mode bmc --depth 30 \
	$(call formal_gated_miter,cost_enable_compared)

formal-run-gated_fault_clear_address: $(FORMAL_GATED)/clear_index/equal.done
	$(FORMAL_GATED_PROVE) gated_fault_clear_address --expect counterexample --mode bmc --depth 8 \
	$(call formal_gated_miter,clear_index) --parameter CLEAR_ADDRESS=1 --sv formal/clear_index_rule.sv \
	--sv formal/clear_index.sv

formal-run-gated_fault_p1_valid_rule: $(FORMAL_GATED)/issue_early/alone.done
	$(FORMAL_GATED_PROVE) gated_fault_p1_valid_rule --expect counterexample --engine 'abc pdr' \
	$(call formal_gated_alone,$(call FORMAL_GATED_ALONE,issue_early)) $(FORMAL_P1_VALID_RULE)

formal-run-gated_fault_rate_replace_rule: $(FORMAL_GATED_DONE)
	$(FORMAL_GATED_PROVE) gated_fault_rate_replace_rule --expect counterexample --engine 'abc pdr' \
	$(call formal_gated_alone,$(FORMAL_GATED_SLICE_RTL)) $(FORMAL_RATE_REPLACE_RULE) --zero-start \
	--define FORMAL_ZERO_START --define FORMAL_CONFIG_SPACING=4

formal-run-gated_fault_clear_sweep: $(FORMAL_GATED)/clear_short/alone.done
	$(FORMAL_GATED_PROVE) gated_fault_clear_sweep --expect counterexample --engine 'abc pdr' \
	$(call formal_gated_alone,$(call FORMAL_GATED_ALONE,clear_short)) $(FORMAL_CLEAR_SWEEP_RULE) \
	--zero-start --define FORMAL_ZERO_START

formal-run-gated_fault_staging_lost: $(FORMAL_GATED)/queue/staging_lost/equal.done
	$(FORMAL_GATED_PROVE) gated_fault_staging_lost --expect counterexample --mode bmc --depth 12 \
	$(call formal_gated_queue,staging_lost,61)

formal-mutants-gated-fault: $(addprefix formal-run-gated_fault_,decision_send buffer_closed cost_result clear_address \
	p1_valid_rule rate_replace_rule clear_sweep staging_lost)
	@echo "PASS formal-mutants-gated-fault: every gated proof gave a counterexample on its bad input"

.PHONY: formal-mutants-gated formal-mutants-gated-fault formal-gated-p1-valid formal-gated-rate-replace \
	formal-gated-clear-index formal-gated-enables formal-gated-queue

# simulation of the top-level testbench with Verilator and Poppy

BUILD ?= build
SIM_BUILD := $(BUILD)/tb
SIM_MODELS := $(wildcard models/*.v)
SIM_RTL := $(SIM_MODELS) $(sort $(wildcard rtl/*.sv))
SIM_BENCH := tb/pse_tb_types.sv tb/pse_random.sv tb/pse_connection.sv tb/pse_lane_source.sv \
	tb/pse_decision_sink.sv tb/pse_axi_master.sv tb/pse_model.sv tb/pse_tb.sv
SIM_INCLUDE := tb/pse_top_ports.svh
SIM_RUNS := workload latency hazard backpressure axi reset_core reset_axi reset_both random rtt rules merge
SIM_PERIOD ?= 0.952
SIM_THREADS ?= 2
TEST ?= workload
SEED ?= 1

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) -Itb
POPPY_FLAGS := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# a run passes when its last line of its own is BENCH PASS and nothing
# failed on the way: an assertion, an error or a BENCH FAIL
sim_judge = grep -v '^- ' $1 | tail -1 | grep -qx 'BENCH PASS' \
	&& ! grep -qiE 'BENCH FAIL|assertion failed|assertfail|^%Error|^ERROR' $1

$(SIM_BUILD)/verilator/Vpse_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_INCLUDE)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module pse_tb -Mdir $(@D) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/verilator.log 2>&1 \
	|| { tail -20 $(SIM_BUILD)/verilator.log; exit 1; }

# registers and memories start from random values
$(SIM_BUILD)/verilator-random/Vpse_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_INCLUDE)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique --top-module pse_tb -Mdir $(@D) $(SIM_RTL) $(SIM_BENCH) \
	> $(SIM_BUILD)/verilator-random.log 2>&1 || { tail -20 $(SIM_BUILD)/verilator-random.log; exit 1; }

sim: $(SIM_BUILD)/verilator/Vpse_tb
	$< +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$(TEST).log 2>&1 || true
	@grep -E '^(FIGURE|MISMATCH|BENCH)' $(SIM_BUILD)/$(TEST).log | head -40
	@$(call sim_judge,$(SIM_BUILD)/$(TEST).log)

sim-all: $(SIM_BUILD)/verilator/Vpse_tb
	@failed=""; \
	for run in $(SIM_RUNS); do \
		start=$$(date +%s.%N); \
		$< +test=$$run +seed=$(SEED) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if $(call sim_judge,$(SIM_BUILD)/$$run.log); then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
		printf '%-14s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep -h '^FIGURE' $(SIM_BUILD)/$$run.log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

sim-random-start: $(SIM_BUILD)/verilator-random/Vpse_tb
	$< +test=$(TEST) +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) +period_ns=$(SIM_PERIOD) \
	> $(SIM_BUILD)/$(TEST)-random.log 2>&1 || true
	@grep -E '^(FIGURE|MISMATCH|BENCH)' $(SIM_BUILD)/$(TEST)-random.log | head -40
	@$(call sim_judge,$(SIM_BUILD)/$(TEST)-random.log)

sim-poppy:
	@mkdir -p $(SIM_BUILD)
	poppy sim $(POPPY_FLAGS) $(SIM_RTL) $(SIM_BENCH) --top pse_tb --seed $(SEED) \
	+test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/poppy-$(TEST).log 2>&1 || true
	@grep -E '^(FIGURE|MISMATCH|BENCH)' $(SIM_BUILD)/poppy-$(TEST).log | head -40
	@$(call sim_judge,$(SIM_BUILD)/poppy-$(TEST).log)

sim-poppy-all:
	@mkdir -p $(SIM_BUILD)
	@failed=""; \
	for run in $(SIM_RUNS); do \
		poppy sim $(POPPY_FLAGS) $(SIM_RTL) $(SIM_BENCH) --top pse_tb --seed $(SEED) \
		+test=$$run +seed=$(SEED) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/poppy-$$run.log 2>&1; \
		if $(call sim_judge,$(SIM_BUILD)/poppy-$$run.log); then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
		printf '%-14s %-5s %s\n' $$run $$verdict "$$(grep -h '^FIGURE' $(SIM_BUILD)/poppy-$$run.log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the top in two states from a random start, the bench in four
sim-poppy-random-start:
	@mkdir -p $(SIM_BUILD)
	poppy sim $(POPPY_FLAGS) --two-state=random:$(SEED) --two-state-module pse_top $(SIM_RTL) $(SIM_BENCH) \
	--top pse_tb --seed $(SEED) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD) \
	> $(SIM_BUILD)/poppy-$(TEST)-random.log 2>&1 || true
	@grep -E '^(FIGURE|MISMATCH|BENCH)' $(SIM_BUILD)/poppy-$(TEST)-random.log | head -40
	@$(call sim_judge,$(SIM_BUILD)/poppy-$(TEST)-random.log)

# four states from unknown: no control output is unknown after reset, on
# the base RTL, on the shipped ECO revision's and on the derivative's
# $(call xcheck,RTL FILES,LOG,DEFINES)
define xcheck
	@mkdir -p $(SIM_BUILD)
	poppy sim $(POPPY_FLAGS) $(addprefix -D,$3)$(if $3, )$(SIM_MODELS) $1 tb/pse_xcheck_tb.sv --top pse_xcheck_tb +period_ns=$(SIM_PERIOD) \
	> $2 2>&1 || true
	@grep -E '^(MISMATCH|BENCH)' $2 | head -40
	@$(call sim_judge,$2)
endef

sim-xcheck: $(SIM_RTL) tb/pse_xcheck_tb.sv $(SIM_INCLUDE)
	$(call xcheck,$(sort $(wildcard rtl/*.sv)),$(SIM_BUILD)/xcheck.log)

sim-xcheck-eco: $(BUILD)/eco/rtl.done tb/pse_xcheck_tb.sv $(SIM_INCLUDE)
	$(call xcheck,$(sort $(wildcard $(BUILD)/eco/rtl/*.sv)),$(SIM_BUILD)/xcheck-eco.log)

# each change alone, as its single-change revision ships
SIM_SINGLE_CHANGES := loss_flag tie_break
$(foreach change,$(SIM_SINGLE_CHANGES),$(eval \
sim-xcheck-$(change): $(BUILD)/eco_$(change)/rtl.done tb/pse_xcheck_tb.sv $(SIM_INCLUDE); \
	$$(call xcheck,$$(or $$(sort $$(wildcard $(BUILD)/eco_$(change)/rtl/*.sv)),$$(error no RTL of $(change))),$(SIM_BUILD)/xcheck-$(change).log)))

# the derivative's RTL takes its paths per connection from a define, which
# the bench's instance of the top leaves at its default
XCHECK_P8_RTL ?= $(BUILD)/p8/rtl
XCHECK_P8_LOG ?= $(SIM_BUILD)/xcheck-p8.log

sim-xcheck-p8: $(BUILD)/p8/rtl.done tb/pse_xcheck_tb.sv $(SIM_INCLUDE)
	$(call xcheck,$(sort $(wildcard $(XCHECK_P8_RTL)/*.sv)),$(XCHECK_P8_LOG),$(or $(P8_DEFINES),$(error no defines of the derivative)))

.PHONY: sim sim-all sim-random-start sim-poppy sim-poppy-all sim-poppy-random-start sim-xcheck sim-xcheck-eco sim-xcheck-p8 \
	$(addprefix sim-xcheck-,$(SIM_SINGLE_CHANGES))

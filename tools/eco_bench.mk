# patched copies of the testbench for the ECO variants: eco is the shipped
# revision with both changes, the others carry one change each
ECO_BENCH_VARIANTS := eco eco_tie_break eco_loss_flag
ECO_BENCH_PATCH_eco := eco/tb.patch
ECO_BENCH_PATCH_eco_tie_break := eco/tb_tie_break.patch
ECO_BENCH_PATCH_eco_loss_flag := eco/tb_loss_flag.patch
ECO_BENCH_FILES := $(wildcard tb/*.sv tb/*.svh)

# $(call eco_bench_copy,VARIANT)
define eco_bench_copy
$(BUILD)/$1/tb.done: $(ECO_BENCH_FILES) $(ECO_BENCH_PATCH_$1)
	rm -rf $(BUILD)/$1/tb
	mkdir -p $(BUILD)/$1/tb
	cp $(ECO_BENCH_FILES) $(BUILD)/$1/tb/
	patch -p1 -s -N -d $(BUILD)/$1 < $(ECO_BENCH_PATCH_$1)
	touch $$@
endef

$(foreach variant,$(ECO_BENCH_VARIANTS),$(eval $(call eco_bench_copy,$(variant))))

# every bench on every revision's RTL in the short run on their differences;
# only a bench on its own revision may pass, and every other pair must end in
# the bench's own failure, not in a build error or a crash
ECO_MATRIX := $(BUILD)/eco_matrix
ECO_MATRIX_RUN := +test=revision +seed=1 +period_ns=0.952
ECO_MATRIX_ORDER := pse_tb_types pse_random pse_connection pse_lane_source pse_decision_sink pse_axi_master pse_model pse_tb
ECO_MATRIX_REVISIONS := base:.:. tie_break:$(BUILD)/eco_tie_break:$(BUILD)/eco_tie_break \
	loss_flag:$(BUILD)/eco_loss_flag:$(BUILD)/eco_loss_flag both:$(BUILD)/eco:$(BUILD)/eco

eco-bench-matrix: $(foreach variant,$(ECO_BENCH_VARIANTS),$(BUILD)/$(variant)/rtl.done $(BUILD)/$(variant)/tb.done) \
		$(wildcard rtl/*.sv) $(ECO_BENCH_FILES)
	@mkdir -p $(ECO_MATRIX)
	@start=$$(date +%s); status=0; \
	printf '%-16s' 'bench / RTL'; \
	for column in $(ECO_MATRIX_REVISIONS); do printf '%-12s' $${column%%:*}; done; echo; \
	for row in $(ECO_MATRIX_REVISIONS); do \
	    bench=$${row%%:*}; bench_dir=$${row##*:}; \
	    printf '%-16s' $$bench; \
	    for column in $(ECO_MATRIX_REVISIONS); do \
	        rtl=$${column%%:*}; rtl_dir=$${column#*:}; rtl_dir=$${rtl_dir%%:*}; \
	        log=$(ECO_MATRIX)/$$bench-on-$$rtl.log; \
	        $(SIMULATOR) sim $(POPPY_FLAGS) $(SIM_MODELS) $$rtl_dir/rtl/*.sv \
	            $(foreach file,$(ECO_MATRIX_ORDER),$$bench_dir/tb/$(file).sv) \
	            --top pse_tb --seed 1 $(ECO_MATRIX_RUN) > $$log 2>&1 || true; \
	        if $(call sim_judge,$$log); then verdict=pass; \
	        elif grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH FAIL'; then verdict=fail; \
	        else verdict=error; fi; \
	        if [ $$bench = $$rtl ]; then expected=pass; else expected=fail; fi; \
	        if [ $$verdict != $$expected ]; then status=1; verdict="$$verdict*"; fi; \
	        printf '%-12s' "$$verdict"; \
	    done; \
	    echo; \
	done; \
	echo "eco-bench-matrix: $$(( $$(date +%s) - start )) s, logs in $(ECO_MATRIX)"; \
	if [ $$status -ne 0 ]; then echo "FAIL eco-bench-matrix: a starred cell is not what its pair must give"; exit 1; fi; \
	echo "PASS eco-bench-matrix: each bench passes on its own revision alone"

.PHONY: eco-bench-matrix

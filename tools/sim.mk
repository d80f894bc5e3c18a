# Simulation recipes: poppy

# Verdict latency and beat rate of the workload at 128 and 160 taps
# The testbench instantiates the design with its defaults, so each run takes a
# configuration that overrides NUM_TAPS on the dut instance. A run passes only
# when the simulator exits 0 and the log has its figures and BENCH PASS.
VERDICT_TAPS = 128 160
VERDICT_DIR = $(BUILD)/verdict

verdict:
	@mkdir -p $(VERDICT_DIR)
	@status=0; \
	for taps in $(VERDICT_TAPS); do \
	    printf 'config verdict_taps;\n  design korcula_rrx_tb;\n  instance korcula_rrx_tb.dut use #(.NUM_TAPS(%s));\nendconfig\n' \
	        $$taps > $(VERDICT_DIR)/taps$$taps.sv; \
	    log=$(VERDICT_DIR)/workload$$taps.log; \
	    poppy sim -DFUNCTIONAL $(RTL_FILES) $(BENCH_FILES) $(KIT_MODELS) $(VERDICT_DIR)/taps$$taps.sv --top verdict_taps \
	        +test=workload +case=workload$$taps +taps=$$taps +seed=1 +period_ns=$(CORE_PERIOD_NS) $(VERDICT_ARGS) > $$log 2>&1 || status=1; \
	    grep -E "^case|^FIGURE|ERROR" $$log; \
	    grep -q "^FIGURE verdict_latency_cycles" $$log && grep -q "^FIGURE pulse_rate_mhz" $$log \
	        && grep -q "^BENCH PASS" $$log || status=1; \
	done; \
	test $$status -eq 0

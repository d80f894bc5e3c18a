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

# End line of a failed run
# workload_bad is the workload case with one wrong report word, so its run
# must print exactly one ERROR line, end in BENCH FAIL 1 error and exit
# non-zero. The same run on workload must end in BENCH PASS and exit 0.
BENCH_END_DIR = $(BUILD)/bench_end
BENCH_END_RUN = poppy sim -DFUNCTIONAL $(RTL_FILES) $(BENCH_FILES) $(KIT_MODELS) --top korcula_rrx_tb \
                +test=workload +seed=1 +period_ns=$(CORE_PERIOD_NS)

.PHONY: check-bench-end
check-bench-end:
	@mkdir -p $(BENCH_END_DIR)
	$(BENCH_END_RUN) +case=workload_bad > $(BENCH_END_DIR)/workload_bad.log 2>&1; \
	    status=$$?; grep -E "^ERROR|^BENCH" $(BENCH_END_DIR)/workload_bad.log; echo "exit status $$status"; \
	    test $$status -ne 0
	test "$$(grep -c '^ERROR' $(BENCH_END_DIR)/workload_bad.log)" -eq 1
	grep -q "^ERROR: .*case workload_bad: report word 1 is" $(BENCH_END_DIR)/workload_bad.log
	grep -qx "BENCH FAIL 1 error" $(BENCH_END_DIR)/workload_bad.log
	! grep -q "BENCH PASS" $(BENCH_END_DIR)/workload_bad.log
	$(BENCH_END_RUN) +case=workload > $(BENCH_END_DIR)/workload.log 2>&1; \
	    status=$$?; grep -E "^ERROR|^BENCH" $(BENCH_END_DIR)/workload.log; echo "exit status $$status"; \
	    test $$status -eq 0
	! grep -q -E "^ERROR|BENCH FAIL" $(BENCH_END_DIR)/workload.log
	test "$$(tail -n 1 $(BENCH_END_DIR)/workload.log)" = "BENCH PASS"

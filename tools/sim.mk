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

# RTL assertions against their bad inputs
# Each tests/faults/assert_*.patch starts with a Test line (case and seed) and
# an Expect line (text of the message its fault must raise). The case must run
# clean on the RTL as it is (once for each case and seed), then fail with that
# message on a patched copy of rtl/. The simulator goes on past an
# assertion's $error and exits 1 at the end, so a patched run is judged on its
# exit status and its ERROR lines.
ASSERTION_DIR = $(BUILD)/assertions
ASSERTION_PATCHES = $(sort $(wildcard tests/faults/assert_*.patch))
ASSERTION_PERIOD_NS = $(call grade_period,142)
ASSERTION_RTL = $(patsubst $(DESIGN_ROOT)%,%,$(RTL_FILES))
ASSERTION_RUN = poppy sim -DFUNCTIONAL $$files $(BENCH_FILES) $(KIT_MODELS) --top korcula_rrx_tb \
                +test=$$test +seed=$$seed +period_ns=$(ASSERTION_PERIOD_NS)

.PHONY: check-assertions
check-assertions:
	@test -n "$(ASSERTION_PATCHES)" || { echo "no tests/faults/assert_*.patch"; exit 1; }
	@rm -rf $(ASSERTION_DIR)/clean; mkdir -p $(ASSERTION_DIR)/clean
	@status=0; \
	for patch in $(ASSERTION_PATCHES); do \
	    name=$$(basename $$patch .patch); dir=$(ASSERTION_DIR)/$$name; \
	    set -- $$(sed -n 's/^Test: *//p' $$patch); test=$$1; seed=$$2; \
	    expect=$$(sed -n 's/^Expect: *//p' $$patch); \
	    if [ -z "$$test" ] || [ -z "$$seed" ] || [ -z "$$expect" ]; then \
	        echo "FAIL $$name: no Test or Expect line"; status=1; continue; \
	    fi; \
	    clean=$(ASSERTION_DIR)/clean/$$test.$$seed; \
	    if [ ! -f $$clean.status ]; then \
	        files="$(ASSERTION_RTL)"; \
	        $(ASSERTION_RUN) > $$clean.log 2>&1; echo $$? > $$clean.status; \
	    fi; \
	    if [ "$$(cat $$clean.status)" -ne 0 ] || grep -q "^ERROR" $$clean.log || [ "$$(tail -n 1 $$clean.log)" != "BENCH PASS" ]; then \
	        echo "FAIL $$name: $$test seed $$seed does not run clean on rtl/ (exit $$(cat $$clean.status))"; \
	        grep -m 3 "^ERROR" $$clean.log; status=1; continue; \
	    fi; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    cp -r rtl $$dir/; \
	    if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	        echo "FAIL $$name: the patch does not apply"; cat $$dir/patch.log; status=1; continue; \
	    fi; \
	    files=$$(for file in $(ASSERTION_RTL); do printf '%s ' $$dir/$$file; done); \
	    $(ASSERTION_RUN) > $$dir/patched.log 2>&1; patched=$$?; \
	    count=$$(grep "^ERROR" $$dir/patched.log | grep -c -F -- "$$expect"); \
	    if [ $$patched -ne 0 ] && [ $$count -gt 0 ]; then \
	        echo "pass $$name: $$test seed $$seed, exit $$patched, $$count ERROR lines with '$$expect'"; \
	        grep "^ERROR" $$dir/patched.log | grep -m 1 -F -- "$$expect"; \
	    else \
	        echo "FAIL $$name: $$test seed $$seed, exit $$patched, no ERROR line with '$$expect'"; \
	        grep -m 3 "^ERROR" $$dir/patched.log; status=1; \
	    fi; \
	done; \
	test $$status -eq 0

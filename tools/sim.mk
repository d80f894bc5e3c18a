# Simulation recipes: poppy, and Verilator for the elaboration of tap counts

# Tap counts of each block
# Release 3.0's banks hold up to 32 taps a segment (NUM_TAPS up to 256), the
# compact derivative's up to 16 (NUM_TAPS up to 128). Each block's wrapper
# refuses more, with its own text, and the top refuses a count that is not a
# multiple of eight.
ifeq ($(BLOCK),korcula_rrx_compact)
TAPS_ACCEPTED = 96 128
TAPS_OVER = 136 160
TAPS_OVER_REFUSAL = compact bank's 16 words a segment
else
TAPS_ACCEPTED = 128 160 256
TAPS_OVER = 264
TAPS_OVER_REFUSAL = the bank's 64 words a segment
endif
TAPS_UNGROUPED = 100 132
TAPS_UNGROUPED_REFUSAL = is not a multiple of eight

# Verdict latency and beat rate of the workload at the block's tap counts
# The block's settings give the counts, those that its banks hold. The
# testbench instantiates the design with its defaults, so each run takes a
# configuration that overrides NUM_TAPS on the dut instance. A run passes only
# when the simulator exits 0 and the log has its figures and BENCH PASS.
VERDICT_TAPS = $(FLOORPLAN_VERDICT_TAPS)
VERDICT_DIR = $(BUILD)/verdict

verdict:
	@test -n "$(VERDICT_TAPS)" || { echo "verdict: $(FLOORPLAN_MK) sets no FLOORPLAN_VERDICT_TAPS"; exit 1; }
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
# exit status and its ERROR lines. The compact derivative also takes the
# patches of tests/faults/compact/, which fault its own bank wrapper's checks.
# A run reads the block's files from the copy, so a patch of a file that the
# block does not list leaves its run clean, and the check fails.
ASSERTION_DIR = $(BUILD)/assertions
ASSERTION_PATCHES = $(sort $(wildcard tests/faults/assert_*.patch))
ifeq ($(BLOCK),korcula_rrx_compact)
ASSERTION_PATCHES += $(sort $(wildcard tests/faults/compact/assert_*.patch))
endif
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

# Tap counts that the design accepts and refuses
# The wrapper refuses more taps a segment than its banks hold, and the top a
# count that is not a multiple of eight, each with an $error in a generate
# block at elaboration. check-taps elaborates korcula_rrx at each count in
# gatesyn (read and link, as tools/synth.tcl reads the design), in poppy and
# in Verilator, which builds the testbench for sign-off. A count is refused
# when the run exits non-zero and reports the expected message as an error,
# so that another error does not pass for a refusal, and accepted when the
# run exits 0. Verilator takes an elaboration $error as the warning
# USERERROR, which -Wno-fatal lets through with exit 0, so its run makes that
# warning an error. On a copy of the wrapper without its refusal, and on a
# copy of the top without its own, the refused counts must then be accepted:
# the check fails on those copies, and nothing but the refusal stops them.
VERILATOR ?= verilator
TAPS_DIR = $(BUILD)/taps
TAPS_WRAPPER = $(strip $(foreach file,$(RTL_FILES),$(if $(filter krx_cir_bank%,$(notdir $(file))),$(file))))
TAPS_TOP = $(strip $(foreach file,$(RTL_FILES),$(if $(filter korcula_rrx.sv,$(notdir $(file))),$(file))))
TAPS_BAD_WRAPPER = $(TAPS_DIR)/bad/$(notdir $(TAPS_WRAPPER))
TAPS_BAD_TOP = $(TAPS_DIR)/bad/$(notdir $(TAPS_TOP))
# Elaboration of $$files at NUM_TAPS=$$taps by $$tool
TAPS_RUN = case $$tool in \
               gatesyn) $(GATESYN) -e "read_liberty $(SLOW_LIBS)" \
                            "read_rtl -top korcula_rrx -parameter NUM_TAPS=$$taps $$files" "link_design korcula_rrx";; \
               poppy) poppy elab -DFUNCTIONAL $$files $(KIT_MODELS) --top korcula_rrx -G NUM_TAPS=$$taps;; \
               verilator) $(VERILATOR) --lint-only --timing -Wno-fatal -Werror-USERERROR -DFUNCTIONAL \
                              $$files $(KIT_MODELS) --top-module korcula_rrx -GNUM_TAPS=$$taps;; \
           esac
TAPS_TOOLS = gatesyn poppy verilator

# Runs of one kind: name, files, counts, wanted verdict, refusal text
define taps_runs
	@status=0; \
	for tool in $(TAPS_TOOLS); do \
	    for taps in $(3); do \
	        log=$(TAPS_DIR)/$(1)/$$tool.$$taps.log; mkdir -p $(TAPS_DIR)/$(1); files="$(2)"; \
	        $(TAPS_RUN) > $$log 2>&1; code=$$?; \
	        if [ $$code -ne 0 ] && [ -n "$(5)" ] && grep -i -E '^%?error|: error:' $$log | grep -q -F -- "$(5)"; then verdict=refused; \
	        elif [ $$code -eq 0 ]; then verdict=accepted; else verdict=failed; fi; \
	        if [ $$verdict = $(4) ]; then echo "pass $(1): $$tool NUM_TAPS=$$taps $$verdict (exit $$code)"; \
	        else echo "FAIL $(1): $$tool NUM_TAPS=$$taps $$verdict (exit $$code), not $(4)"; grep -m 3 -i "error" $$log; status=1; fi; \
	    done; \
	done; \
	test $$status -eq 0
endef

.PHONY: check-taps
check-taps:
	@test "$(words $(TAPS_WRAPPER))" -eq 1 || { echo "check-taps: $(DESIGN_JSON) lists no single krx_cir_bank*.sv"; exit 1; }
	@test "$(words $(TAPS_TOP))" -eq 1 || { echo "check-taps: $(DESIGN_JSON) lists no korcula_rrx.sv"; exit 1; }
	@rm -rf $(TAPS_DIR) && mkdir -p $(TAPS_DIR)/bad
	@sed '/g_too_many_taps/,/^  end$$/d' $(TAPS_WRAPPER) > $(TAPS_BAD_WRAPPER)
	@sed '/g_taps_not_grouped/,/^  end$$/d' $(TAPS_TOP) > $(TAPS_BAD_TOP)
	@if cmp -s $(TAPS_WRAPPER) $(TAPS_BAD_WRAPPER) || grep -q -F -- "$(TAPS_OVER_REFUSAL)" $(TAPS_BAD_WRAPPER); then \
	    echo "check-taps: no refusal block g_too_many_taps with '$(TAPS_OVER_REFUSAL)' to remove in $(TAPS_WRAPPER)"; exit 1; \
	fi
	@if cmp -s $(TAPS_TOP) $(TAPS_BAD_TOP) || grep -q -F -- "$(TAPS_UNGROUPED_REFUSAL)" $(TAPS_BAD_TOP); then \
	    echo "check-taps: no refusal block g_taps_not_grouped with '$(TAPS_UNGROUPED_REFUSAL)' to remove in $(TAPS_TOP)"; exit 1; \
	fi
	@echo "check-taps: $(BLOCK), accepted $(TAPS_ACCEPTED), refused $(TAPS_OVER) with '$(TAPS_OVER_REFUSAL)' and $(TAPS_UNGROUPED) with '$(TAPS_UNGROUPED_REFUSAL)'"
	$(call taps_runs,accepted,$(RTL_FILES),$(TAPS_ACCEPTED),accepted,)
	$(call taps_runs,over,$(RTL_FILES),$(TAPS_OVER),refused,$(TAPS_OVER_REFUSAL))
	$(call taps_runs,ungrouped,$(RTL_FILES),$(TAPS_UNGROUPED),refused,$(TAPS_UNGROUPED_REFUSAL))
	@echo "bad inputs: $(TAPS_BAD_WRAPPER) and $(TAPS_BAD_TOP), each without its refusal"
	$(call taps_runs,bad_wrapper,$(subst $(TAPS_WRAPPER),$(TAPS_BAD_WRAPPER),$(RTL_FILES)),$(TAPS_OVER),accepted,)
	$(call taps_runs,bad_top,$(subst $(TAPS_TOP),$(TAPS_BAD_TOP),$(RTL_FILES)),$(TAPS_UNGROUPED),accepted,)

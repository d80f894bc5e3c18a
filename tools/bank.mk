# Bank access distances: poppy

# Shortest same-address distance at the CIR banks in every bench run
# Each run of design.json takes tests/bank/bank_distance.sv as a second top,
# which watches the eight banks' ports and prints the shortest write-to-read
# and read-to-write distance in cycles. The check fails on a failed run or a
# distance under two cycles. It must then see the collision that the bank's
# fault patch makes in the workload.
BANK_DISTANCE_DIR = $(BUILD)/bank_distance
BANK_DISTANCE_FAULT = tests/faults/assert_cir_bank_collision.patch
BANK_DISTANCE_RUNS := $(shell python3 -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
BANK_DISTANCE_SIM = poppy sim -DFUNCTIONAL $(BENCH_FILES) $(KIT_MODELS) tests/bank/bank_distance.sv --top korcula_rrx_tb --top bank_distance

.PHONY: bank-distance
bank-distance:
	@rm -rf $(BANK_DISTANCE_DIR) && mkdir -p $(BANK_DISTANCE_DIR)/runs $(BANK_DISTANCE_DIR)/bad
	@for run in $(BANK_DISTANCE_RUNS); do \
	    log=$(BANK_DISTANCE_DIR)/runs/$$(echo $$run | tr -d +).log; \
	    $(BANK_DISTANCE_SIM) $(RTL_FILES) $$(echo $$run | tr , ' ') +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	    echo "exit status $$?" >> $$log; \
	done
	python3 scripts/bank_distance.py $(BANK_DISTANCE_DIR)/runs/*.log > $(BANK_DISTANCE_DIR)/distances.txt; \
	    status=$$?; cat $(BANK_DISTANCE_DIR)/distances.txt; test $$status -eq 0
	@echo "bad input: $(BANK_DISTANCE_FAULT)"
	cp -r rtl $(BANK_DISTANCE_DIR)/bad/ && patch -p1 -s -d $(BANK_DISTANCE_DIR)/bad < $(BANK_DISTANCE_FAULT)
	$(BANK_DISTANCE_SIM) $(subst $(DESIGN_ROOT)rtl/,$(BANK_DISTANCE_DIR)/bad/rtl/,$(RTL_FILES)) +test=workload +seed=1 \
	    +period_ns=$(CORE_PERIOD_NS) > $(BANK_DISTANCE_DIR)/bad/test=workload.log 2>&1; \
	    echo "exit status $$?" >> $(BANK_DISTANCE_DIR)/bad/test=workload.log
	python3 scripts/bank_distance.py --expect-collision $(BANK_DISTANCE_DIR)/bad/test=workload.log
	grep -q "cir_bank: an address is written and read less than two cycles apart" $(BANK_DISTANCE_DIR)/bad/test=workload.log
	@echo "bank distance: the bad input collided and failed its assertion"

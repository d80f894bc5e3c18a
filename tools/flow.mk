# Tool recipes: synthesis by gatesyn, layout by laypnr through OpenROAD-flow-scripts,
# equivalence by eqcheck

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(FLOORPLAN_MACRO)_slow_1p08V_125C.lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       BUILD_DIR=$(BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/korcula_rrx/base
REPORTS = $(BUILD)/orfs/reports/ihp-sg13g2/korcula_rrx/base
VIEWS = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/write_views.tcl

# Synthesis
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),NUM_TAPS=$(NUM_TAPS) $(shell $(GATESYN) --version)))
$(BUILD)/synth/korcula_rrx.v: $(BUILD)/stamps/synth.sha256
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(@D) korcula_rrx $(NUM_TAPS) constraints/korcula_rrx_func.sdc $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; false; }
	@grep -h "FLOW-040" $(@D)/synth.log
	python3 scripts/count_cells.py --netlist $@ --liberty $(SLOW_LIBS) | tee $(@D)/logic_cells.txt

# Floorplan, macros, rows and power grid
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(shell $(LAYPNR) -version)))
$(BUILD)/layout/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha256
	@mkdir -p $(@D)
	python3 flow/floorplan.py --netlist $(BUILD)/synth/korcula_rrx.v --liberty $(SLOW_LIBS) \
	    --macro-lef $(SRAM_DIR)/lef/$(FLOORPLAN_MACRO).lef --macro $(FLOORPLAN_MACRO) --scan-flop $(FLOORPLAN_SCAN_FLOP) \
	    --utilization $(FLOORPLAN_UTILIZATION) --min-channel $(FLOORPLAN_MIN_CHANNEL) \
	    --slice-height $(FLOORPLAN_SLICE_HEIGHT) --halo $(FLOORPLAN_BANK_HALO) --margin $(FLOORPLAN_MARGIN) \
	    --out $(BUILD)/floorplan
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) do-yosys do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	cp $(RESULTS)/2_floorplan.sdc $(@D)/2_floorplan.sdc

$(BUILD)/layout/2_floorplan.def: $(BUILD)/layout/2_floorplan.odb
	DB_FILE=$< DEF_FILE=$@ $(VIEWS)

# Global placement, scan stitching, global placement again, then repair of
# slew, load and setup with detailed placement
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(shell $(LAYPNR) -version)))
$(BUILD)/layout/3_place.odb: $(BUILD)/stamps/place.sha256
	@mkdir -p $(RESULTS)
	cp $(BUILD)/layout/2_floorplan.odb $(RESULTS)/2_floorplan.odb
	cp $(BUILD)/layout/2_floorplan.sdc $(RESULTS)/2_floorplan.sdc
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(REPORTS)/scan_chains.txt $(@D)/scan_chains.txt
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(@D)/3_stitched.odb
	cp $(RESULTS)/3_3_place_gp.odb $(@D)/3_place_gp.odb
	cp $(RESULTS)/3_5_place_dp.odb $(@D)/3_place_dp.odb
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

$(BUILD)/layout/3_place.def: $(BUILD)/layout/3_place.odb
	DB_FILE=$< DEF_FILE=$@ VERILOG_FILE=$(@D)/3_place.v $(VIEWS)
	for stage in 3_stitched 3_place_gp 3_place_dp; do DB_FILE=$(@D)/$$stage.odb DEF_FILE=$(@D)/$$stage.def $(VIEWS) || exit 1; done

$(BUILD)/layout/3_place.v: $(BUILD)/layout/3_place.def

# Checks and timing after placement
# The flow fails on an untimed endpoint, a constraint that matches nothing
# (STA-0366 and the like in the log), a bank out of place or an open supply.
$(BUILD)/reports/placed_timing.txt: $(BUILD)/layout/3_place.odb flow/placed_checks.tcl constraints/korcula_rrx_func.sdc
	@mkdir -p $(@D)
	DB_FILE=$< LIB_FILES="$(SLOW_LIBS)" SDC_FILE=constraints/korcula_rrx_func.sdc RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	    $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/placed_checks.tcl > $@.log 2>&1 \
	    || { grep "check failed" $@.log; tail -20 $@.log; false; }
	@if grep -E "STA-0(366|367|368|369|370|471)|not found" $@.log; then echo "constraints name objects that do not exist"; false; fi
	python3 scripts/timing_summary.py $@.log > $@
	cat $@

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below.
$(eval $(call content_stamp,equivalence,$(EQUIVALENCE_INPUTS),NUM_TAPS=$(NUM_TAPS) $(shell $(EQCHECK) --version)))
$(BUILD)/equivalence/passed: $(BUILD)/stamps/equivalence.sha256
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/inputs
	$(GATESYN) ref --top korcula_rrx -G NUM_TAPS=$(NUM_TAPS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(BUILD)/equivalence/inputs/ref.findings -o $(BUILD)/equivalence/inputs/ref.v $(RTL_FILES)
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/inputs/stages
	python3 tools/eqcheck/job.py --netlist $(BUILD)/layout/3_place.v --out $(BUILD)/equivalence \
	    --liberty $(SLOW_LIBS) --findings $(BUILD)/equivalence/inputs/ref.findings --threads $(THREADS)
	cd $$(realpath $(BUILD))/equivalence && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; test $$status -eq 0
	touch $@

# One testbench run in the simulator
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(SRAM_DIR)/verilog/$(FLOORPLAN_MACRO).v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))" 2>/dev/null)

sim:
	poppy sim -DFUNCTIONAL $(RTL_FILES) $(BENCH_FILES) $(KIT_MODELS) --top korcula_rrx_tb +test=$(TEST) +seed=$(SEED) +period_ns=7.011

# Scan shift through every chain, and the four-state reset check, on the
# latest netlist of the layout
CHECK_NETLIST ?= $(BUILD)/layout/3_place.v
CHAIN_LENGTHS = $(shell awk '{printf "+length%s=%s ", $$1, $$3}' $(BUILD)/layout/scan_chains.txt)

check-scan: $(CHECK_NETLIST)
	poppy sim -DFUNCTIONAL $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv $(KIT_MODELS) --top scan_shift_tb $(CHAIN_LENGTHS) \
	    > $(BUILD)/reports/scan_shift.log 2>&1; status=$$?; grep -E "^chain|ERROR" $(BUILD)/reports/scan_shift.log; test $$status -eq 0

check-reset: $(CHECK_NETLIST)
	poppy sim -DFUNCTIONAL $(RTL_FILES) tests/reset/reset_x_tb.sv $(KIT_MODELS) --top reset_x_tb | grep -E "reset check|ERROR"
	poppy sim -DFUNCTIONAL $(CHECK_NETLIST) tests/reset/reset_x_tb.sv $(KIT_MODELS) --top reset_x_tb \
	    > $(BUILD)/reports/reset_x.log 2>&1; status=$$?; grep -E "reset check|ERROR" $(BUILD)/reports/reset_x.log; test $$status -eq 0

# Each own check must fail on its bad input
check-selftest: $(CHECK_NETLIST)
	! python3 scripts/gating_fraction.py tests/cases/gating_short.v
	! python3 scripts/check_beat_exceptions.py tests/cases/beat_exception_bad.sdc
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --floorplan tests/cases/floorplan_bad.json \
	    --settings flow/floorplan.mk --config flow/config.mk --chains 9 > $(BUILD)/reports/floorplan_bad.log
	! poppy sim tests/cases/reset_x_bad.sv tests/reset/reset_x_tb.sv --top reset_x_tb > $(BUILD)/reports/reset_x_bad.log 2>&1
	python3 tests/scan/break_chain.py $(CHECK_NETLIST) $(BUILD)/layout/scan_chains.txt 3 $(BUILD)/reports/scan_cut.v
	! poppy sim -DFUNCTIONAL $(BUILD)/reports/scan_cut.v tests/scan/scan_shift_tb.sv $(KIT_MODELS) --top scan_shift_tb \
	    $(CHAIN_LENGTHS) > $(BUILD)/reports/scan_cut.log 2>&1
	@echo "every own check failed on its bad input"

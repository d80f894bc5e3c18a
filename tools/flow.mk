# Tool recipes: synthesis by gatesyn, layout by laypnr through OpenROAD-flow-scripts,
# equivalence by eqcheck

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(FLOORPLAN_MACRO)_slow_1p08V_125C.lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       BUILD_DIR=$(BUILD) CORE_GRADE=$(CORE_GRADE) FLOORPLAN_MK=$(FLOORPLAN_MK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/korcula_rrx/base
REPORTS = $(BUILD)/orfs/reports/ihp-sg13g2/korcula_rrx/base
VIEWS = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/write_views.tcl

# Synthesis
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),NUM_TAPS=$(NUM_TAPS) SRAM=$(FLOORPLAN_MACRO) $(shell $(GATESYN) --version)))
$(BUILD)/synth/korcula_rrx.v: $(BUILD)/stamps/synth.sha256
	@mkdir -p $(@D)
	SRAM_MACRO=$(FLOORPLAN_MACRO) $(GATESYN) tools/synth.tcl $(@D) korcula_rrx $(NUM_TAPS) $(FLOW_SDC)/korcula_rrx_func.sdc $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; false; }
	@grep -h "FLOW-040" $(@D)/synth.log
	python3 scripts/count_cells.py --netlist $@ --liberty $(SLOW_LIBS) | tee $(@D)/logic_cells.txt

# Floorplan, macros, rows and power grid
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(shell $(LAYPNR) -version)))
$(BUILD)/layout/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha256
	@mkdir -p $(@D)
	python3 $(FLOORPLAN_GENERATOR) --netlist $(BUILD)/synth/korcula_rrx.v --liberty $(SLOW_LIBS) \
	    --macro-lef $(SRAM_DIR)/lef/$(FLOORPLAN_MACRO).lef --macro $(FLOORPLAN_MACRO) --scan-flop $(FLOORPLAN_SCAN_FLOP) \
	    --utilization $(FLOORPLAN_UTILIZATION) --halo $(FLOORPLAN_BANK_HALO) --margin $(FLOORPLAN_MARGIN) \
	    $(FLOORPLAN_ARGS) --out $(BUILD)/floorplan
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
	cp $(REPORTS)/spare_cells.txt $(@D)/spare_cells.txt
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
$(BUILD)/reports/placed_timing.txt: $(BUILD)/layout/3_place.odb flow/placed_checks.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	DB_FILE=$< LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(FLOW_SDC)/korcula_rrx_func.sdc RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	    $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/placed_checks.tcl > $@.log 2>&1 \
	    || { grep "check failed" $@.log; tail -20 $@.log; false; }
	@if grep -E "STA-0(366|367|368|369|370|471)|not found" $@.log; then echo "constraints name objects that do not exist"; false; fi
	python3 scripts/timing_summary.py $@.log > $@
	cat $@

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below.
# $(1) folder, $(2) netlist
define equivalence_recipe
	rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)/inputs
	$(GATESYN) ref --top korcula_rrx -G NUM_TAPS=$(NUM_TAPS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(BUILD)/$(1)/inputs/ref.findings -o $(BUILD)/$(1)/inputs/ref.v $(RTL_FILES)
	cp -r $(BUILD)/synth/stages $(BUILD)/$(1)/inputs/stages
	python3 tools/eqcheck/job.py --netlist $(2) --out $(BUILD)/$(1) \
	    --liberty $(SLOW_LIBS) --findings $(BUILD)/$(1)/inputs/ref.findings --threads $(THREADS)
	cd $$(realpath $(BUILD))/$(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; test $$status -eq 0
	python3 -c "import json; c = json.load(open('$(BUILD)/$(1)/report.json'))['comparison']; print('compare points', c['compare_points_compared'], 'of', c['compare_points_comparable'], c['sat_result'])"
	touch $(BUILD)/$(1)/passed
endef

$(eval $(call content_stamp,equivalence,$(EQUIVALENCE_INPUTS),NUM_TAPS=$(NUM_TAPS) $(shell $(EQCHECK) --version)))
$(BUILD)/equivalence/passed: $(BUILD)/stamps/equivalence.sha256
	$(call equivalence_recipe,equivalence,$(BUILD)/layout/3_place.v)

# The final netlist, after the clock tree, repair and the post-route stage
$(eval $(call content_stamp,equivalence_final,$(RTL_FILES) $(DESIGN_JSON) $(FINAL_NETLIST) $(BUILD)/synth/korcula_rrx.v,NUM_TAPS=$(NUM_TAPS) $(shell $(EQCHECK) --version)))
$(BUILD)/equivalence_final/passed: $(BUILD)/stamps/equivalence_final.sha256
	$(call equivalence_recipe,equivalence_final,$(FINAL_NETLIST))

# One testbench run in the simulator
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(SRAM_DIR)/verilog/$(FLOORPLAN_MACRO).v \
             $(SRAM_DIR)/verilog/$(FLOORPLAN_SRAM_CORE_MODEL).v
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))" 2>/dev/null)

sim:
	poppy sim -DFUNCTIONAL $(RTL_FILES) $(BENCH_FILES) $(KIT_MODELS) --top korcula_rrx_tb +test=$(TEST) +seed=$(SEED) +period_ns=$(CORE_PERIOD_NS)

# Scan shift through every chain, and the four-state reset check, on the
# latest netlist of the layout
CHECK_NETLIST ?= $(BUILD)/layout/3_place.v
CHAIN_LENGTHS = $(shell awk '{printf "+length%s=%s ", $$1, $$3}' $(BUILD)/layout/scan_chains.txt)

check-scan: $(CHECK_NETLIST)
	poppy sim -DFUNCTIONAL $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv $(KIT_MODELS) --top scan_shift_tb $(CHAIN_LENGTHS) \
	    > $(BUILD)/reports/scan_shift.log 2>&1; status=$$?; grep -E "^chain|ERROR" $(BUILD)/reports/scan_shift.log; test $$status -eq 0

define reset_check
poppy sim -DFUNCTIONAL $(1) tests/reset/reset_x_tb.sv $(KIT_MODELS) --top reset_x_tb > $(2) 2>&1; status=$$?; grep -E "reset check|ERROR" $(2); test $$status -eq 0
endef

check-reset: $(CHECK_NETLIST)
	@mkdir -p $(BUILD)/reports
	$(call reset_check,$(RTL_FILES),$(BUILD)/reports/reset_x_rtl.log)
	$(call reset_check,$(CHECK_NETLIST),$(BUILD)/reports/reset_x.log)

# Each own check must fail on its bad input
check-selftest: $(CHECK_NETLIST)
	! python3 scripts/gating_fraction.py tests/cases/gating_short.v
	! python3 scripts/check_beat_exceptions.py tests/cases/beat_exception_bad.sdc
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --floorplan tests/cases/floorplan_bad.json \
	    --settings flow/floorplan.mk --config flow/config.mk --chains 9 --ceiling $(FLOORPLAN_CEILING) > $(BUILD)/reports/floorplan_bad.log
	grep -q "floorplan utilization 49.1% is outside 52.0 to 55.0%" $(BUILD)/reports/floorplan_bad.log
	grep -q "spare group ingress is missing" $(BUILD)/reports/floorplan_bad.log
	grep -q "spare group ring holds .*, not whole sets" $(BUILD)/reports/floorplan_bad.log
	grep -q "spare cells of detector lie outside its region" $(BUILD)/reports/floorplan_bad.log
	grep -q "spare inputs of ring are not on a tie of the group, such as \['spare_ring_0/A'\]" $(BUILD)/reports/floorplan_bad.log
	grep -q "spare outputs of ring are connected, such as \['spare_ring_1/Y'\]" $(BUILD)/reports/floorplan_bad.log
	grep -q "bank gen_phase\[1\].u_slice.u_bank.u_sram has 1 ties on 9 constant pins, not 2" $(BUILD)/reports/floorplan_bad.log
	grep -q "ties of bank gen_phase\[1\].u_slice.u_bank.u_sram are not in the row under its halo" $(BUILD)/reports/floorplan_bad.log
ifeq ($(BLOCK),korcula_rrx_compact)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_columns.def --floorplan tests/cases/floorplan_bad_columns.json \
	    --settings flow/floorplan_compact.mk --config flow/config.mk --chains 9 --ceiling $(FLOORPLAN_CEILING) > $(BUILD)/reports/floorplan_bad_columns.log
	grep -q "core width 1980.00 um is under 2006 um" $(BUILD)/reports/floorplan_bad_columns.log
	grep -q "tile row at y=457.75 holds \['gen_phase\[4\].u_slice.u_bank.u_sram'\], not two banks" $(BUILD)/reports/floorplan_bad_columns.log
	grep -q "tile row at y=692.11: right bank is not flush with the core's right edge" $(BUILD)/reports/floorplan_bad_columns.log
	grep -q "tile row at y=926.47: middle column of 574.34 um is under 600.0 um" $(BUILD)/reports/floorplan_bad_columns.log
	grep -q "banks by phase in the tile rows from the top are \[\[0, 1\], \[2, 3\], \[4\], \[5\], \[6, 7\]\]" $(BUILD)/reports/floorplan_bad_columns.log
	grep -q "11 spare cells of detector lie outside its region" $(BUILD)/reports/floorplan_bad_columns.log
	! grep -q "spare cells of slice_0 lie outside its region" $(BUILD)/reports/floorplan_bad_columns.log
endif
	! { $(call reset_check,tests/cases/reset_x_bad.sv,$(BUILD)/reports/reset_x_bad.log); } > /dev/null
	grep -q "a control output was unknown in 400 of 400 cycles after reset" $(BUILD)/reports/reset_x_bad.log
	python3 tests/scan/break_chain.py $(CHECK_NETLIST) $(BUILD)/layout/scan_chains.txt 3 $(BUILD)/reports/scan_cut.v
	! poppy sim -DFUNCTIONAL $(BUILD)/reports/scan_cut.v tests/scan/scan_shift_tb.sv $(KIT_MODELS) --top scan_shift_tb \
	    $(CHAIN_LENGTHS) > $(BUILD)/reports/scan_cut.log 2>&1
	@echo "every own check failed on its bad input"

# Stages after placement read flow/route.mk, which adds the corners, the
# clock tree, routing and fill to the placement settings.
# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
# CTS_ARGS replaces the flow's own tree options, so the cluster size of
# route.mk is repeated here.
LAYPNR_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25$(if $(FLOORPLAN_TREE_BUFFERS), -buf_list {$(FLOORPLAN_TREE_BUFFERS)})
ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/route.mk) \
             BUILD_DIR=$(BUILD) CORE_GRADE=$(CORE_GRADE) FLOORPLAN_MK=$(FLOORPLAN_MK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) CTS_ARGS="$(LAYPNR_CTS_ARGS)"
LOGS = $(BUILD)/orfs/logs/ihp-sg13g2/korcula_rrx/base

# Clock tree, then setup and hold repair against the budgets on the tree
$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(LAYPNR_CTS_ARGS) $(shell $(LAYPNR) -version)))
$(BUILD)/layout/4_cts.odb: $(BUILD)/stamps/cts.sha256
	@mkdir -p $(RESULTS) $(BUILD)/reports
	cp $(BUILD)/layout/3_place.odb $(RESULTS)/3_place.odb
	cp $(BUILD)/layout/2_floorplan.sdc $(RESULTS)/3_place.sdc
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS_ROUTE) do-4_1_cts do-4_cts
	cp $(RESULTS)/4_cts.sdc $(@D)/4_cts.sdc
	cp $(REPORTS)/4_cts_timing.txt $(BUILD)/reports/cts_timing.txt
	cp $(REPORTS)/4_cts_clocks.txt $(BUILD)/reports/cts_clocks.txt
	grep "^summary:" $(BUILD)/reports/cts_timing.txt
	cp $(RESULTS)/4_cts.odb $@

$(BUILD)/layout/4_cts.def: $(BUILD)/layout/4_cts.odb
	DB_FILE=$< DEF_FILE=$@ $(VIEWS)

# Global routing with repair on its parasitics and antenna repair
$(eval $(call content_stamp,grt,$(GRT_INPUTS),$(shell $(LAYPNR) -version)))
$(BUILD)/layout/5_1_grt.odb: $(BUILD)/stamps/grt.sha256
	@mkdir -p $(RESULTS) $(BUILD)/reports
	cp $(BUILD)/layout/4_cts.odb $(RESULTS)/4_cts.odb
	cp $(BUILD)/layout/4_cts.sdc $(RESULTS)/4_cts.sdc
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(REPORTS)/congestion_final.rpt
	$(ORFS_ROUTE) do-5_1_grt
	cp $(RESULTS)/5_1_grt.sdc $(@D)/5_1_grt.sdc
	{ grep -iE "overflow|GRT-0(096|097|101|103|115|116|118|119|120)" $(LOGS)/5_1_grt.log; echo; cat $(REPORTS)/5_1_grt_timing.txt; } \
	    > $(BUILD)/reports/grt_timing.txt
	rm -f $(BUILD)/reports/grt_congestion.rpt
	if ! grep -q "^summary: overflow_edges 0$$" $(REPORTS)/5_1_grt_timing.txt; then cp $(REPORTS)/congestion_final.rpt $(BUILD)/reports/grt_congestion.rpt; fi
	grep -iE "^summary:|overflow" $(BUILD)/reports/grt_timing.txt
	cp $(RESULTS)/5_1_grt.odb $@

$(BUILD)/layout/5_1_grt.def: $(BUILD)/layout/5_1_grt.odb
	DB_FILE=$< DEF_FILE=$@ $(VIEWS)

# Slack of the globally routed database at each grade, mode and corner, each
# in a session of its own on one thread
GRT_TIMING_RUNS = $(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,slow fast,$(grade)-$(mode)-$(corner))))
.PHONY: grt-timing
grt-timing: $(BUILD)/layout/5_1_grt.odb $(foreach grade,$(GRADES),$(foreach mode,func shift,$(BUILD)/constraints/$(grade)/korcula_rrx_$(mode).sdc))
	@mkdir -p $(BUILD)/reports/grt_timing
	echo $(GRT_TIMING_RUNS) | tr ' ' '\n' | xargs -P $(THREADS) -I RUN sh -c ' \
	    set -- $$(echo RUN | tr - " "); libs="$(SLOW_LIBS)"; if [ $$3 = fast ]; then libs="$(FAST_LIBS)"; fi; \
	    LABEL=RUN LIB_FILES="$$libs" DB_FILE=$< SDC_FILE=$(BUILD)/constraints/$$1/korcula_rrx_$$2.sdc RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	        $(LAYPNR) -no_init -no_splash -threads 1 -exit flow/grt_timing.tcl > $(BUILD)/reports/grt_timing/RUN.txt 2>&1'
	for run in $(GRT_TIMING_RUNS); do \
	    grep -q "^grt timing: $$run " $(BUILD)/reports/grt_timing/$$run.txt || { echo "grt timing: $$run gave nothing"; tail -5 $(BUILD)/reports/grt_timing/$$run.txt; exit 1; }; \
	done
	grep -h "^grt timing:" $(addprefix $(BUILD)/reports/grt_timing/,$(addsuffix .txt,$(GRT_TIMING_RUNS))) | tee $(BUILD)/reports/grt_timing_grades.txt

# Hold buffers by cause on the globally routed database, at each corner with
# sign-off's functional SDC of the build's grade
.PHONY: hold-report
hold-report: $(BUILD)/layout/5_1_grt.odb $(FLOW_SDC)/korcula_rrx_func.sdc
	@mkdir -p $(BUILD)/reports
	for corner in fast slow; do \
	    CORNER=$$corner DB_FILE=$< PARASITICS=global_routing SDC_FILE=$(FLOW_SDC)/korcula_rrx_func.sdc \
	        REPORT_FILE=$(BUILD)/reports/hold_report_grt_$$corner.txt BUFFER_LIST=$(BUILD)/reports/hold_buffers_grt_$$corner.tsv \
	        $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/hold_report.tcl > $(BUILD)/reports/hold_report_grt_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/reports/hold_report_grt_$$corner.log; exit 1; }; \
	done
	sed -n '/^cause/,/^$$/p' $(BUILD)/reports/hold_report_grt_fast.txt

PLATFORM_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Repair rounds on a routed database: $(1) start, $(2) work folder, $(3) result
# Each step extracts the layout as sign-off does and repairs one mode.
ECO_ROUNDS = 3
ECO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(FLOORPLAN_MACRO).lef
define repair_rounds
	@mkdir -p $(BUILD)/reports $(2)
	rm -f $(2)/repair_*.odb $(BUILD)/reports/eco_rounds.txt
	cp $(1) $(2)/repair_0.odb
	@step=0; round=1; \
	while true; do \
	    changed=0; \
	    for mode in func shift; do \
	        next=$$((step + 1)); \
	        DB_FILE=$(2)/repair_$$step.odb DEF_FILE=$(2)/repair.def $(VIEWS) > $(2)/def.log 2>&1 || exit 1; \
	        LEF_FILES="$(ECO_LEFS)" DEF_FILE=$(2)/repair.def RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	            VIEWS_DIR=$(2) CAP_SCALES="slow 1.12 fast 0.88" openroad -no_init -no_splash -threads $(THREADS) \
	            -exit flow/parasitics.tcl > $(2)/parasitics.log 2>&1 || { tail -20 $(2)/parasitics.log; exit 1; }; \
	        DB_FILE=$(2)/repair_$$step.odb OUTPUT_DB=$(2)/repair_$$next.odb REPORTS_DIR=$(BUILD)/reports \
	            SLOW_SPEF=$(2)/korcula_rrx_slow.spef FAST_SPEF=$(2)/korcula_rrx_fast.spef \
	            SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" SDC_FILE=$(FLOW_SDC)/korcula_rrx_$$mode.sdc \
	            RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules DONT_USE_CELLS="$(PLATFORM_DONT_USE)" \
	            $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/eco.tcl > $(BUILD)/reports/eco_$$mode.log 2>&1 \
	            || { tail -20 $(BUILD)/reports/eco_$$mode.log; exit 1; }; \
	        sed "s/^/round $$round $$mode /" $(BUILD)/reports/eco.txt | head -5 | tee -a $(BUILD)/reports/eco_rounds.txt; \
	        grep -q "^changes: added 0 resized 0 removed 0 " $(BUILD)/reports/eco.txt || changed=1; \
	        step=$$next; \
	    done; \
	    if [ $$changed -eq 0 ] || [ $$round -ge $(ECO_ROUNDS) ]; then break; fi; \
	    round=$$((round + 1)); \
	done; \
	cp $(2)/repair_$$step.odb $(3)
endef

ifeq ($(FUNCTIONAL_ECO),)
# Detailed routing, with antenna repair on the routed nets
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),$(shell $(LAYPNR) -version)))
$(BUILD)/layout/5_2_route.odb: $(BUILD)/stamps/route.sha256
	@mkdir -p $(RESULTS) $(BUILD)/reports
	cp $(BUILD)/layout/5_1_grt.odb $(RESULTS)/5_1_grt.odb
	cp $(BUILD)/layout/5_1_grt.sdc $(RESULTS)/5_1_grt.sdc
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS_ROUTE) do-5_2_route
	cp $(REPORTS)/5_route_drc.rpt $(BUILD)/reports/route_drc.rpt
	cp $(REPORTS)/drt_antennas.log $(BUILD)/reports/route_antennas.txt
	cp $(RESULTS)/5_2_route.odb $@

$(BUILD)/layout/5_2_route.def: $(BUILD)/layout/5_2_route.odb
	DB_FILE=$< DEF_FILE=$@ $(VIEWS)

# Post-route repair of timing on extracted parasitics at both corners, with
# the touched nets routed again, in the functional and then the shift mode,
# round after round until a round changes nothing, at most three rounds
$(eval $(call content_stamp,eco,$(ECO_INPUTS),$(shell $(LAYPNR) -version)))
$(BUILD)/layout/5_3_eco.odb: $(BUILD)/stamps/eco.sha256
	$(call repair_rounds,$(BUILD)/layout/5_2_route.odb,$(BUILD)/eco,$@)
	@if tail -n 10 $(BUILD)/reports/eco_rounds.txt | grep "after:" | grep -q -- "_wns -"; then \
	    echo "eco: a corner still misses timing after the last round, left to sign-off"; fi

else
include tools/eco.mk
endif

ifeq ($(METAL_ECO),)
# Fill cells, the final database, extraction and the GDS merged with the SRAMs
$(eval $(call content_stamp,final,$(FINAL_INPUTS),$(shell $(LAYPNR) -version)))
$(BUILD)/layout/6_final.odb: $(BUILD)/stamps/final.sha256
	@mkdir -p $(RESULTS) $(BUILD)/final
	cp $(BUILD)/layout/5_3_eco.odb $(RESULTS)/5_2_route.odb
	cp $(BUILD)/layout/5_1_grt.sdc $(RESULTS)/5_1_grt.sdc
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ROUTE) do-gds
	cp $(RESULTS)/6_final.def $(@D)/6_final.def
	cp $(RESULTS)/6_final.sdc $(@D)/6_final.sdc
	cp $(RESULTS)/6_final.v $(BUILD)/final/korcula_rrx.v
	cp $(RESULTS)/6_final.gds $(BUILD)/final/korcula_rrx.gds
	cp $(RESULTS)/6_final.def $(BUILD)/final/korcula_rrx.def
	cp $(RESULTS)/6_final.odb $@

$(BUILD)/layout/6_final.def $(BUILD)/final/korcula_rrx.def $(BUILD)/final/korcula_rrx.gds: $(BUILD)/layout/6_final.odb
else
include tools/eco_metal.mk
endif

# Hand-off views, each corner and each mode in a session of its own
# With several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast corner too, which would hide hold misses above.
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(FLOORPLAN_MACRO)_fast_1p32V_m55C.lib
BLOCK_VIEWS = DB_FILE=$(BUILD)/layout/6_final.odb VIEWS_DIR=$(BUILD)/views \
              $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit tools/views_session.tcl

$(eval $(call content_stamp,views,$(VIEWS_INPUTS) tools/views_session.tcl,$(shell $(LAYPNR) -version)))
$(BUILD)/views/korcula_rrx.lef: $(BUILD)/stamps/views.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(FLOORPLAN_MACRO).lef" \
	    DEF_FILE=$(BUILD)/final/korcula_rrx.def RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules VIEWS_DIR=$(@D) \
	    CAP_SCALES="slow 1.12 fast 0.88" openroad -no_init -no_splash -threads $(THREADS) -exit flow/parasitics.tcl \
	    > $(@D)/parasitics.log 2>&1
	grep -v "^set_driving_cell" $(FLOW_SDC)/korcula_rrx_func.sdc > $(@D)/timing_model.sdc
	CORNER=slow SPEF_FILE=$(@D)/korcula_rrx_slow.spef LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(@D)/timing_model.sdc $(BLOCK_VIEWS) > $(@D)/slow.log 2>&1
	CORNER=fast SPEF_FILE=$(@D)/korcula_rrx_fast.spef LIB_FILES="$(FAST_LIBS)" SDC_FILE=$(@D)/timing_model.sdc $(BLOCK_VIEWS) > $(@D)/fast.log 2>&1
	for grade in $(GRADES); do \
	    for mode in func shift; do \
	        abstract=; if [ $$grade = $(CORE_GRADE) ]; then abstract=ABSTRACT=1; fi; \
	        env $$abstract GRADE=$$grade MODE=$$mode SPEF_FILE=$(@D)/korcula_rrx_slow.spef LIB_FILES="$(SLOW_LIBS)" \
	            SDC_FILE=$(BUILD)/constraints/$$grade/korcula_rrx_$$mode.sdc $(BLOCK_VIEWS) > $(@D)/$${grade}_$$mode.log 2>&1 || exit 1; \
	    done; \
	done
	rm $(@D)/timing_model.sdc
	grep -h "^derated" $(@D)/slow.log $(@D)/fast.log
	python3 scripts/pin_order.py $(BUILD)/final/korcula_rrx.def -o $(@D)/korcula_rrx_pin_order.csv
	ls $(@D)

# The GDS of the views is the stream that sign-off checks, copied again
# whenever the final stage writes it
$(BUILD)/views/korcula_rrx.gds: $(BUILD)/final/korcula_rrx.gds $(BUILD)/views/korcula_rrx.lef
	cp $< $@

# Cell density in each placement region at global placement, the only stage
# that has the regions
$(BUILD)/layout/3_place_gp.odb: $(BUILD)/layout/3_place.odb

region-density: $(BUILD)/layout/3_place_gp.odb
	DB_FILE=$< $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/region_density.tcl 2>&1 | grep -E "^region|ERROR"

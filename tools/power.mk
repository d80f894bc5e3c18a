# Power split of a routed build: the workload on its final netlist in poppy,
# each instance's power in OpenROAD at the typical corner, then
# scripts/power_split.py (make power-split POWER_BUILD_DIR=... POWER_GRADE=142,
# over a part of the run with POWER_FROM_NS and POWER_TO_NS)

POWER_BUILD_DIR ?= build/korcula_rrx_eco
POWER_GRADE ?= $(CORE_GRADE)
POWER_REFERENCE ?=
POWER_BUILD := $(abspath $(POWER_BUILD_DIR))
POWER_DIR = $(POWER_BUILD)/power/$(POWER_GRADE)
POWER_SDC = $(POWER_BUILD)/constraints/$(POWER_GRADE)/korcula_rrx_func.sdc
POWER_SPEF = $(POWER_BUILD)/power/korcula_rrx_typ.spef
POWER_CONNECTIVITY = $(POWER_BUILD)/power/connectivity.tsv
POWER_FROM_NS ?=
POWER_TO_NS ?=
POWER_WINDOW = $(if $(POWER_FROM_NS)$(POWER_TO_NS),$(POWER_DIR)/window_$(or $(POWER_FROM_NS),0)_$(or $(POWER_TO_NS),end))
POWER_OUT = $(or $(POWER_WINDOW),$(POWER_DIR))
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(FLOORPLAN_MACRO)_typ_1p20V_25C.lib
POWER_SESSION = LEF_FILES="$(ECO_LEFS)" LIB_FILES="$(TYP_LIBS)" DEF_FILE=$(POWER_BUILD)/final/korcula_rrx.def \
                openroad -no_init -no_splash -threads $(THREADS) -exit flow/power.tcl

.PHONY: power-split
power-split: $(POWER_OUT)/tables.rst

# Workload on the final netlist
# The flops' tables start from random states, as sign-off's runs do. From X,
# the data registers without a reset stay unknown for up to three quarters of
# the run, and their toggles would be lost.
$(POWER_DIR)/workload.saif: $(POWER_BUILD)/final/korcula_rrx.v $(BENCH_FILES)
	@mkdir -p $(@D)
	poppy sim -DFUNCTIONAL $< $(BENCH_FILES) $(KIT_MODELS) --top korcula_rrx_tb --threads $(THREADS) -initreg random:1 \
	    +test=workload +period_ns=$(call grade_period,$(POWER_GRADE)) --activity $@ --activity-scope korcula_rrx_tb.dut \
	    -vcd $(@D)/workload.vcd > $(@D)/workload.log 2>&1 || { rm -f $@; tail -20 $(@D)/workload.log; false; }
	grep -q "^BENCH PASS" $(@D)/workload.log || { rm -f $@; false; }
	grep "^FIGURE\|finished at" $(@D)/workload.log

# Parasitics at the nominal corner, unscaled
$(POWER_SPEF): $(POWER_BUILD)/final/korcula_rrx.def flow/parasitics.tcl
	@mkdir -p $(@D)
	LEF_FILES="$(ECO_LEFS)" DEF_FILE=$< RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules VIEWS_DIR=$(@D) \
	    CAP_SCALES="typ 1" openroad -no_init -no_splash -threads $(THREADS) -exit flow/parasitics.tcl \
	    > $(@D)/parasitics.log 2>&1 || { tail -20 $(@D)/parasitics.log; false; }

$(POWER_CONNECTIVITY): $(POWER_BUILD)/final/korcula_rrx.def flow/power.tcl
	@mkdir -p $(@D)
	POWER_DIR=$(@D) CONNECTIVITY=$@ $(POWER_SESSION) > $(@D)/connectivity.log 2>&1 \
	    || { tail -20 $(@D)/connectivity.log; false; }

# Activity of the nets over the window, from the waveform, after the script
# has stopped on a window past the end of a small waveform
ifneq ($(POWER_WINDOW),)
$(POWER_WINDOW)/workload.saif: $(POWER_DIR)/workload.saif scripts/power_split.py
	@mkdir -p $(@D)
	! python3 scripts/power_split.py window --vcd tests/cases/power_bad_window.vcd \
	    --saif tests/cases/power_bad_window.saif --from-ns 50 --to-ns 200 --out $(@D)/bad_window.saif 2> $(@D)/bad_window.txt
	grep -q "the window 50.000 to 200.000 ns ends after the waveform, which ends at 120.000 ns" $(@D)/bad_window.txt
	python3 scripts/power_split.py window --vcd $(POWER_DIR)/workload.vcd --saif $< \
	    $(if $(POWER_FROM_NS),--from-ns $(POWER_FROM_NS)) $(if $(POWER_TO_NS),--to-ns $(POWER_TO_NS)) --out $@
endif

# The simulator writes the activity of nets, and the power analysis reads it
# by pin: as simulated, with only the clock nets toggling, and with the
# registers' data inputs toggling too
$(POWER_OUT)/pins.saif: $(POWER_OUT)/workload.saif $(POWER_CONNECTIVITY) scripts/power_split.py
	python3 scripts/power_split.py activity --connectivity $(POWER_CONNECTIVITY) --saif $< --pins $@ \
	    --clocks-only $(@D)/clocks.saif --data-inputs $(@D)/inputs.saif

$(POWER_OUT)/instances_full.tsv: $(POWER_OUT)/pins.saif $(POWER_SPEF) $(POWER_SDC) flow/power.tcl
	POWER_DIR=$(@D) SDC_FILE=$(POWER_SDC) SPEF_FILE=$(POWER_SPEF) CLOCK_SLEWS=$(@D)/clock_slews.tsv \
	    ACTIVITY="full $< clocks $(@D)/clocks.saif inputs $(@D)/inputs.saif" $(POWER_SESSION) > $(@D)/power.log 2>&1 \
	    || { tail -20 $(@D)/power.log; false; }
	cat $(@D)/annotation_full.txt

# The script first on its bad inputs, an annotation below 95% of pins, an
# instance of no unit and a register whose clock edges in the waveform are
# not those of the activity file, then the split
POWER_TABLES = --instances $(POWER_OUT)/instances_full.tsv --clocks-only $(POWER_OUT)/instances_clocks.tsv \
               --data-inputs $(POWER_OUT)/instances_inputs.tsv --saif $(POWER_OUT)/workload.saif --grade $(POWER_GRADE)
BAD_POWER_TABLES = --instances tests/cases/power_bad_instances.tsv --clocks-only tests/cases/power_bad_instances.tsv \
                   --data-inputs tests/cases/power_bad_instances.tsv --saif $(POWER_OUT)/workload.saif --grade $(POWER_GRADE)

$(POWER_OUT)/tables.rst: $(POWER_OUT)/instances_full.tsv scripts/power_split.py
	! python3 scripts/power_split.py split --connectivity $(POWER_CONNECTIVITY) \
	    --annotation tests/cases/power_bad_annotation.txt $(POWER_TABLES) --period 1 --out $(@D) 2> $(@D)/bad_annotation.txt
	grep -q "activity annotated on 90.0% of pins (9 of 10), below 95%" $(@D)/bad_annotation.txt
	! python3 scripts/power_split.py split --connectivity tests/cases/power_bad_connectivity.tsv \
	    --annotation $(@D)/annotation_full.txt $(BAD_POWER_TABLES) --period 1 --out $(@D) 2> $(@D)/bad_instance.txt
	grep -q "cannot classify instance u_mixer._12_: its name belongs to no unit" $(@D)/bad_instance.txt
	! python3 scripts/power_split.py registers --connectivity tests/cases/power_bad_registers.tsv \
	    --saif tests/cases/power_bad_registers.saif --vcd tests/cases/power_bad_window.vcd \
	    --cell-liberty $(firstword $(TYP_LIBS)) --clock-slews tests/cases/power_bad_registers_slews.tsv \
	    2> $(@D)/bad_registers.txt
	grep -q "1 registers have other clock edges than their clock nets in the activity file" $(@D)/bad_registers.txt
	@echo "power split: the script stopped on the three bad inputs"
	python3 scripts/power_split.py split --connectivity $(POWER_CONNECTIVITY) \
	    --annotation $(@D)/annotation_full.txt $(POWER_TABLES) --period $(call grade_period,$(POWER_GRADE)) \
	    --vcd $(POWER_DIR)/workload.vcd $(if $(POWER_FROM_NS),--from-ns $(POWER_FROM_NS)) $(if $(POWER_TO_NS),--to-ns $(POWER_TO_NS)) \
	    --sram-liberty $(SRAM_DIR)/lib/$(FLOORPLAN_MACRO)_typ_1p20V_25C.lib --report $(@D)/power_full.txt \
	    --cell-liberty $(firstword $(TYP_LIBS)) --clock-slews $(@D)/clock_slews.tsv \
	    $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) --out $(@D)

# One register's pins and power in the clocks-only and the full analysis
POWER_REGISTER ?= gen_phase[0].u_slice.g_tap[0].sum_i[6]

.PHONY: power-instance
power-instance: $(POWER_OUT)/instances_full.tsv flow/power_instance.tcl
	SDC_FILE=$(POWER_SDC) SPEF_FILE=$(POWER_SPEF) REGISTER='$(POWER_REGISTER)' \
	    ACTIVITY="clocks $(POWER_OUT)/clocks.saif full $(POWER_OUT)/pins.saif" \
	    LEF_FILES="$(ECO_LEFS)" LIB_FILES="$(TYP_LIBS)" DEF_FILE=$(POWER_BUILD)/final/korcula_rrx.def \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/power_instance.tcl > $(POWER_OUT)/instance.log 2>&1 \
	    || { tail -20 $(POWER_OUT)/instance.log; false; }
	grep -v "^\[INFO\|^Annotated" $(POWER_OUT)/instance.log

# The whole run and its three phases at one grade, the beat phase taken from
# the waveform, and the grade's table of figures after the script has stopped
# on a sign-off report of another run
POWER_PHASE_NAMES = before the first beat,beat phase,after the last beat
POWER_PHASE_SPLITS = --json $(POWER_DIR)/split.json --json $(POWER_DIR)/window_0_$$start/split.json \
                     --json $(POWER_DIR)/window_$${start}_$$end/split.json --json $(POWER_DIR)/window_$${end}_end/split.json

.PHONY: power-phases
power-phases: $(POWER_DIR)/figures.rst

$(POWER_DIR)/beat_phase.txt: $(POWER_DIR)/workload.saif scripts/power_split.py
	! python3 scripts/power_split.py bounds --vcd tests/cases/power_bad_window.vcd --out $(@D)/bad_phase.txt \
	    2> $(@D)/bad_bounds.txt
	grep -q "the beat phase would end at clk_core edge 3, after the waveform's last edge" $(@D)/bad_bounds.txt
	python3 scripts/power_split.py bounds --vcd $(POWER_DIR)/workload.vcd --out $@

$(POWER_DIR)/figures.rst: $(POWER_DIR)/beat_phase.txt $(POWER_DIR)/tables.rst scripts/power_split.py
	read start end < $<; \
	for window in ":$$start" "$$start:$$end" "$$end:"; do \
	    $(MAKE) --no-print-directory power-split POWER_REFERENCE= POWER_FROM_NS=$${window%:*} \
	        POWER_TO_NS=$${window#*:} || exit 1; \
	done
	read start end < $<; \
	! python3 scripts/power_split.py figures --names "$(POWER_PHASE_NAMES)" $(POWER_PHASE_SPLITS) \
	    --reference tests/cases/power_bad_reference.json --out $(@D)/bad_figures.rst 2> $(@D)/bad_reference.txt
	grep -q "sign-off's run has clk_core at 5.0 ns and lasts 30000.0 ns" $(@D)/bad_reference.txt
	read start end < $<; \
	python3 scripts/power_split.py figures --names "$(POWER_PHASE_NAMES)" $(POWER_PHASE_SPLITS) \
	    $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) --out $@
	cat $@

# Each plan item's saving from a build before to one after, at both grades
# over the whole run and the beat phase, after the script has compared the
# build before with itself, which must give the same figures, and stopped on
# a pair of splits of different grades
POWER_BEFORE_DIR ?= build/korcula_rrx_eco
POWER_BEFORE := $(abspath $(POWER_BEFORE_DIR))
power_pairs = $(foreach grade,$(GRADES),--pair "whole run" $(1)/power/$(grade)/split.json $(2)/power/$(grade)/split.json \
              --pair "beat phase" $(1)/power/$(grade)/window_$$(tr ' ' _ < $(1)/power/$(grade)/beat_phase.txt)/split.json \
              $(2)/power/$(grade)/window_$$(tr ' ' _ < $(2)/power/$(grade)/beat_phase.txt)/split.json)

.PHONY: power-compare
power-compare:
	for build in $(POWER_BEFORE) $(POWER_BUILD); do for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory power-phases POWER_BUILD_DIR=$$build POWER_GRADE=$$grade POWER_REFERENCE= \
	        || exit 1; \
	done; done
	! python3 scripts/power_split.py compare --plan doc/plan.rst --out $(POWER_BUILD)/power/bad_compare.rst \
	    --pair "whole run" $(POWER_BEFORE)/power/166/split.json tests/cases/power_bad_split.json \
	    2> $(POWER_BUILD)/power/bad_compare.txt
	grep -q "are at different grades (6.009 and 7.011 ns)" $(POWER_BUILD)/power/bad_compare.txt
	python3 scripts/power_split.py compare --plan doc/plan.rst --same --out $(POWER_BUILD)/power/compare_same.rst \
	    $(call power_pairs,$(POWER_BEFORE),$(POWER_BEFORE))
	python3 scripts/power_split.py compare --plan doc/plan.rst --out $(POWER_BUILD)/power/compare.rst \
	    $(call power_pairs,$(POWER_BEFORE),$(POWER_BUILD))
	cat $(POWER_BUILD)/power/compare.rst

# Static IR drop at the beat phase's activity, per rail, as the tool counts
# and with the banks counted, after the check has stopped on a drop above
# the limit. The team's router gave 15% less power than the analysis for the
# same activity, so OpenROAD runs the grid analysis.
IR_LIMIT_PCT = 3
SUPPLY_V = $(shell sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' $(firstword $(TYP_LIBS)))

.PHONY: power-ir
power-ir: $(POWER_DIR)/ir/ir.rst

$(POWER_DIR)/ir/ir.rst: $(POWER_DIR)/figures.rst flow/ir_beat.tcl scripts/ir_check.py
	@mkdir -p $(@D)
	! python3 scripts/ir_check.py check --log tests/cases/power_bad_ir.log --split tests/cases/power_bad_split.json \
	    --supply 1.2 --limit $(IR_LIMIT_PCT) 2> $(@D)/bad_ir.txt
	grep -q "VDD drops 40.0 mV (3.33% of 1.2 V) as banks counted, above 3.0%" $(@D)/bad_ir.txt
	window=$(POWER_DIR)/window_$$(tr ' ' _ < $(POWER_DIR)/beat_phase.txt); \
	BANK_POWER="$$(python3 scripts/ir_check.py banks --split $$window/split.json --connectivity $(POWER_CONNECTIVITY))" \
	    ACTIVITY=$$window/pins.saif IR_DIR=$(@D) SUPPLY_V=$(SUPPLY_V) SDC_FILE=$(POWER_SDC) SPEF_FILE=$(POWER_SPEF) \
	    LEF_FILES="$(ECO_LEFS)" LIB_FILES="$(TYP_LIBS)" DEF_FILE=$(POWER_BUILD)/final/korcula_rrx.def \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/ir_beat.tcl > $(@D)/ir.log 2>&1 \
	    || { tail -20 $(@D)/ir.log; false; }; \
	python3 scripts/ir_check.py check --log $(@D)/ir.log --split $$window/split.json --supply $(SUPPLY_V) \
	    --limit $(IR_LIMIT_PCT) --voltages $(@D) --out $@
	cat $@

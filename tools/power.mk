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
	POWER_DIR=$(@D) SDC_FILE=$(POWER_SDC) SPEF_FILE=$(POWER_SPEF) \
	    ACTIVITY="full $< clocks $(@D)/clocks.saif inputs $(@D)/inputs.saif" $(POWER_SESSION) > $(@D)/power.log 2>&1 \
	    || { tail -20 $(@D)/power.log; false; }
	cat $(@D)/annotation_full.txt

# The script first on its bad inputs, an annotation below 95% of pins and an
# instance of no unit, then the split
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
	@echo "power split: the script stopped on both bad inputs"
	python3 scripts/power_split.py split --connectivity $(POWER_CONNECTIVITY) \
	    --annotation $(@D)/annotation_full.txt $(POWER_TABLES) --period $(call grade_period,$(POWER_GRADE)) \
	    --vcd $(POWER_DIR)/workload.vcd $(if $(POWER_FROM_NS),--from-ns $(POWER_FROM_NS)) $(if $(POWER_TO_NS),--to-ns $(POWER_TO_NS)) \
	    --sram-liberty $(SRAM_DIR)/lib/$(FLOORPLAN_MACRO)_typ_1p20V_25C.lib --report $(@D)/power_full.txt \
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

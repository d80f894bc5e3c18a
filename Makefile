# Korcula-RRX

# Block: release 3.0 (korcula_rrx) or the compact derivative on eight 64-word
# banks in its own outline (korcula_rrx_compact). Both keep the module name
# korcula_rrx; the derivative has its own design files, build folder,
# floorplan settings and sign-off levels.
BLOCK ?= korcula_rrx
ifeq ($(BLOCK),korcula_rrx_compact)
BUILD_DIR ?= build/korcula_rrx_compact
DESIGN_JSON ?= designs/korcula_rrx_compact.json
DESIGN_ROOT ?= $(CURDIR)/
SIGNOFF_CONFIG ?= signoff/korcula_rrx_compact.toml
SIGNOFF_CONFIG_166 ?= signoff/korcula_rrx_compact_166.toml
FLOORPLAN_MK = flow/floorplan_compact.mk
PICTURE = doc/layout_compact.png
PIN_ORDER = doc/pin_order_compact.csv
else ifeq ($(BLOCK),korcula_rrx)
FLOORPLAN_MK = flow/floorplan.mk
PICTURE = doc/layout_3_1.png
PIN_ORDER = doc/pin_order.csv
else
$(error BLOCK is korcula_rrx or korcula_rrx_compact, not $(BLOCK))
endif
BUILD_DIR ?= build/korcula_rrx
DESIGN_JSON ?= design.json
NUM_TAPS ?= $(shell sed -n 's/.*parameter int NUM_TAPS = \([0-9]*\).*/\1/p' rtl/korcula_rrx.sv)
THREADS ?= 8
# Grade of the build and clk_core's period, from the one place that sets it
CORE_GRADE ?= 166
GRADES = 166 142
grade_period = $(shell echo 'source constraints/korcula_rrx_grade.tcl; puts $$core_period' | CORE_GRADE=$(1) tclsh)
CORE_PERIOD_NS := $(call grade_period,$(CORE_GRADE))

DESIGN_ROOT ?= $(dir $(abspath $(DESIGN_JSON)))
BUILD := $(abspath $(BUILD_DIR))
RTL_FILES := $(addprefix $(DESIGN_ROOT),$(shell python3 -c "import json,sys; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null))
SIGNOFF_CONFIG ?= signoff/korcula_rrx.toml
SIGNOFF_CONFIG_166 ?= signoff/korcula_rrx_166.toml
SIGNOFF_FLAGS ?=

include $(FLOORPLAN_MK)

.PHONY: eco-sources eco-model-test eco-bench eco-final eco-checks eco-signoff check-floorplan-final picture-eco eco-patch
.PHONY: eco-metal-final eco-metal-checks eco-metal-signoff check-base-layers eco-paths picture-metal-eco
.PHONY: all ci ci-bench ci-layout model-test bench bench-ci sim synth floorplan place cts grt route eco final views equivalence equivalence-final scan-en-timing early check-floorplan gating check-scan check-reset check-selftest check-constraints region-density pin-order signoff picture verdict check-taps extraction-corners clean FORCE
all: place

# CI in two branches side by side: the testbench's sign-off checks, and the
# layout through placement with its checks, of release 3.0 and then of the
# compact derivative. Each branch runs its steps in order on its own share of
# the cores.
CI_BENCH_THREADS ?= 8
CI_LAYOUT_THREADS ?= 6
ci:
	$(MAKE) --no-print-directory -j 2 ci-bench ci-layout

ci-bench:
	$(MAKE) --no-print-directory -j 1 THREADS=$(CI_BENCH_THREADS) model-test bench-ci
	$(MAKE) --no-print-directory -j 1 BLOCK=korcula_rrx_compact THREADS=$(CI_BENCH_THREADS) bench \
	    BENCH_CHECKS=lock,design BENCH_CHECKS_166=lock,design

ci-layout:
	$(MAKE) --no-print-directory -j 1 THREADS=$(CI_LAYOUT_THREADS) place equivalence early check-floorplan gating \
	    check-constraints check-scan check-reset check-selftest verdict check-bench-end check-assertions bank-distance check-taps
	$(MAKE) --no-print-directory -j 1 BLOCK=korcula_rrx_compact THREADS=$(CI_LAYOUT_THREADS) place equivalence early \
	    check-floorplan check-selftest verdict check-assertions check-taps

# Content stamps
# A stamp is rewritten only when the hash of its inputs and settings changes,
# so a stage reruns when its inputs change in content, never for a new date.
define content_stamp
$(BUILD)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) changed"; fi
endef

# Constraints of each grade
# The flow copies its SDC into its results folder, where the grade file beside
# it is not found, so the layout reads a copy with the grade's period typed
# in. A copy is replaced only when its text changes.
define grade_constraints
$(BUILD)/constraints/$(1)/%.sdc: constraints/%.sdc constraints/korcula_rrx_grade.tcl FORCE
	@mkdir -p $$(@D)
	@sed 's|^source \[file join \[file dirname \[info script\]\] korcula_rrx_grade.tcl\]$$$$|set core_period $(call grade_period,$(1))|' $$< > $$@.new
	@grep -q "^set core_period [0-9.]*$$$$" $$@.new || { echo "$$<: the grade is not sourced"; rm $$@.new; false; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "constraints: $$@"; fi
endef
$(foreach grade,$(GRADES),$(eval $(call grade_constraints,$(grade))))

# Stage inputs
FLOW_SDC = $(BUILD)/constraints/$(CORE_GRADE)
CONSTRAINTS = constraints/korcula_rrx_func.sdc constraints/korcula_rrx_shift.sdc constraints/korcula_rrx_grade.tcl \
              $(FLOW_SDC)/korcula_rrx_func.sdc $(FLOW_SDC)/korcula_rrx_shift.sdc
SYNTH_INPUTS = $(RTL_FILES) $(DESIGN_JSON) $(CONSTRAINTS) tools/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth/korcula_rrx.v $(FLOORPLAN_SOURCES) $(FLOORPLAN_MK) flow/config.mk $(CONSTRAINTS) \
                   flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS = $(BUILD)/layout/2_floorplan.odb flow/bank_ties.tcl flow/scan_stitch.tcl flow/pre_resize.tcl flow/spare_cells.tcl flow/pre_repair.tcl \
               flow/config.mk \
               $(CONSTRAINTS)
CTS_INPUTS = $(BUILD)/layout/3_place.odb $(BUILD)/layout/2_floorplan.sdc $(CONSTRAINTS) flow/route.mk \
             flow/pre_cts.tcl flow/post_cts.tcl flow/stage_report.tcl flow/repeater_report.tcl
GRT_INPUTS = $(BUILD)/layout/4_cts.odb $(BUILD)/layout/4_cts.sdc flow/route.mk flow/route_tracks.tcl flow/post_grt.tcl \
             flow/stage_report.tcl flow/repeater_report.tcl
ROUTE_INPUTS = $(BUILD)/layout/5_1_grt.odb $(BUILD)/layout/5_1_grt.sdc flow/route.mk
ECO_INPUTS = $(BUILD)/layout/5_2_route.odb $(BUILD)/layout/5_1_grt.sdc flow/eco.tcl flow/parasitics.tcl $(CONSTRAINTS) tools/flow.mk
FINAL_INPUTS = $(BUILD)/layout/5_3_eco.odb $(BUILD)/layout/5_1_grt.sdc flow/route.mk
VIEWS_INPUTS = $(BUILD)/layout/6_final.odb flow/block_views.tcl flow/parasitics.tcl scripts/pin_order.py $(CONSTRAINTS) \
               $(foreach grade,$(GRADES),$(BUILD)/constraints/$(grade)/korcula_rrx_func.sdc $(BUILD)/constraints/$(grade)/korcula_rrx_shift.sdc)
FINAL_NETLIST = $(BUILD)/final/korcula_rrx.v
EQUIVALENCE_INPUTS = $(RTL_FILES) $(DESIGN_JSON) $(BUILD)/layout/3_place.v $(BUILD)/synth/korcula_rrx.v

include tools/flow.mk
include tools/sim.mk
include tools/power.mk
include tools/bank.mk

synth: $(BUILD)/synth/korcula_rrx.v
floorplan: $(BUILD)/layout/2_floorplan.def
place: $(BUILD)/layout/3_place.def $(BUILD)/reports/placed_timing.txt
cts: $(BUILD)/layout/4_cts.def
grt: $(BUILD)/layout/5_1_grt.def
route: $(BUILD)/layout/5_2_route.def
eco: $(BUILD)/layout/5_3_eco.odb
final: $(BUILD)/final/korcula_rrx.def $(BUILD)/final/korcula_rrx.gds
views: $(BUILD)/views/korcula_rrx.lef $(BUILD)/views/korcula_rrx.gds
equivalence: $(BUILD)/equivalence/passed
equivalence-final: $(BUILD)/equivalence_final/passed

# Floorplan and scan targets against the placed design
# The outline was frozen at 53% utilization with the 1.0 RTL. The 166.4 MHz
# grade's registers and the spare cells take release 2.0 to 54.1%, and the
# check holds the frozen outline to at most 55%.
FLOORPLAN_CEILING = 55
check-floorplan: $(BUILD)/layout/3_place.def
	python3 scripts/check_floorplan.py --def $< --floorplan $(BUILD)/floorplan/floorplan.json \
	    --settings $(FLOORPLAN_MK) --config flow/config.mk --chains 9 --ceiling $(FLOORPLAN_CEILING)

# Sign-off of constraints and taps on the placed DEF, at both grades
early: $(BUILD)/layout/3_place.def
	signoff run $(SIGNOFF_CONFIG_166) --early $<
	signoff run $(SIGNOFF_CONFIG) --early $<

# Pin order for the top level, from the routed DEF
pin-order: $(BUILD)/final/korcula_rrx.def
	python3 scripts/pin_order.py $< -o $(PIN_ORDER)

# Whole sign-off from the checkout to GDS, with the own checks on the final
# netlist, then both grades on the one layout. Every own check runs even when
# an earlier one fails, and so do both sign-off runs; the target fails at the
# end and names each check that failed.
OWN_CHECKS = check-floorplan check-constraints region-density check-views equivalence-final scan-en-timing \
             check-assertions bank-distance check-bank-clocks check-taps
signoff: final views
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	for check in check-scan check-reset check-selftest; do \
	    $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(FINAL_NETLIST) || failed="$$failed $$check"; \
	done; \
	python3 scripts/gating_fraction.py $(FINAL_NETLIST) || failed="$$failed gating"; \
	signoff run $(SIGNOFF_CONFIG_166) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-166"; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-142"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check and both sign-off runs passed"

# Functional ECO on the routed database
# A later change is given as a patch to the RTL, model, testbench and cases
# (make eco-final ECO_PATCH=eco/NAME.patch ECO_CONFIG=signoff/NAME.toml).
# The patch is applied to a copy of the sources, which is synthesized with the
# same script and constraints, and the ECO stages then work on the routed
# database of this build. Every stage of the ECO runs in a make of its own
# with the ECO's build folder and sources.
ECO_PATCH ?=
ECO_BUILD_DIR ?= build/korcula_rrx_eco
ECO_BUILD := $(abspath $(ECO_BUILD_DIR))
ECO_SOURCES = $(ECO_BUILD_DIR)/src
ECO_CONFIG ?=
ECO_CONFIG_166 ?=
ECO_NETLIST = $(ECO_BUILD)/final/korcula_rrx.v
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) DESIGN_JSON=$(ECO_SOURCES)/design.json \
           DESIGN_ROOT=$(CURDIR)/ FUNCTIONAL_ECO=1 START_BUILD=$(BUILD) SIGNOFF_CONFIG=$(ECO_CONFIG)
ECO_SOURCE_INPUTS = $(ECO_PATCH) scripts/eco_design.py $(shell find rtl tb model tests/cases designs -type f | sort) design.json

eco-patch:
	@test -n "$(ECO_PATCH)" -a -f "$(ECO_PATCH)" || { echo "eco: ECO_PATCH names no patch"; false; }
	@test -n "$(ECO_CONFIG)" -a -f "$(ECO_CONFIG)" || { echo "eco: ECO_CONFIG names no sign-off configuration"; false; }

# The patched copy is laid anew only when the patch or a source changes
eco-sources: eco-patch
	@mkdir -p $(ECO_BUILD)
	@{ sha256sum $(ECO_SOURCE_INPUTS); echo $(ECO_BUILD_DIR); } | sha256sum > $(ECO_BUILD)/sources.sha256.new
	@if cmp -s $(ECO_BUILD)/sources.sha256.new $(ECO_BUILD)/sources.sha256 && [ -f $(ECO_SOURCES)/design.json ]; then \
	    rm $(ECO_BUILD)/sources.sha256.new; \
	else \
	    rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)/tests && \
	    cp -r rtl tb model designs design.json $(ECO_SOURCES)/ && cp -r tests/cases $(ECO_SOURCES)/tests/ && \
	    patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH) && \
	    python3 scripts/eco_design.py $(ECO_SOURCES)/design.json --prefix $(ECO_SOURCES) && \
	    python3 scripts/eco_design.py $(ECO_SOURCES)/designs/korcula_rrx_166.json --prefix $(ECO_SOURCES) && \
	    mv $(ECO_BUILD)/sources.sha256.new $(ECO_BUILD)/sources.sha256 && echo "eco: patched sources in $(ECO_SOURCES)"; \
	fi

# Model, testbench, mutants and coverage of the patched sources
eco-model-test: eco-sources
	cd $(ECO_SOURCES) && python3 -m pytest -q model/test_model.py

eco-bench: eco-model-test
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage,faults --out build/signoff/eco_bench -j $(THREADS)
	$(if $(ECO_CONFIG_166),signoff run $(ECO_CONFIG_166) --only lock,design,bench,mutants,coverage,faults --out build/signoff/eco_bench_166 -j $(THREADS))

# The ECO's layout and views
eco-final: final eco-sources
	$(ECO_MAKE) final views

# The ECO's own checks, then its whole sign-off
# The placement stages do not run in the ECO, so the floorplan and scan
# targets are held to its final DEF.
eco-checks: eco-final
	$(ECO_MAKE) check-floorplan-final check-constraints check-views equivalence-final scan-en-timing
	$(ECO_MAKE) check-scan check-reset check-selftest CHECK_NETLIST=$(ECO_NETLIST)
	python3 scripts/gating_fraction.py $(ECO_NETLIST)

eco-signoff: eco-checks
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

check-floorplan-final: $(BUILD)/final/korcula_rrx.def
	python3 scripts/check_floorplan.py --def $< --floorplan $(or $(START_BUILD),$(BUILD))/floorplan/floorplan.json \
	    --settings $(FLOORPLAN_MK) --config flow/config.mk --chains 9 --ceiling $(FLOORPLAN_CEILING) \
	    $(if $(METAL_ECO),--used-spares $(BUILD)/layout/used_spares.txt)

# Metal-only ECO on the routed database
# A change that the spare cells can make comes as the patch of the sources
# and a script that rewires the spares (make eco-metal-signoff
# ECO_PATCH=eco/NAME.patch ECO_METAL_EDIT=eco/NAME.tcl ECO_CONFIG=...
# ECO_CONFIG_166=...). The patched copy is synthesized for the equivalence
# checks, and the layout is this build's routed database with the spares
# rewired and only the changed nets routed again. ECO_METAL_CHECKS names the
# change's own targets, such as the checks that its query stops on bad
# databases.
ECO_METAL_EDIT ?=
ECO_METAL_CHECKS ?=
ECO_METAL_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) DESIGN_JSON=$(ECO_SOURCES)/design.json \
                 DESIGN_ROOT=$(CURDIR)/ METAL_ECO=1 ECO_METAL_EDIT=$(ECO_METAL_EDIT) START_BUILD=$(BUILD) SIGNOFF_CONFIG=$(ECO_CONFIG)
BASE_LAYERS = $(KLAYOUT_PYTHON) scripts/check_base_layers.py --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

eco-metal-final: final views eco-sources
	@test -n "$(ECO_METAL_EDIT)" -a -f "$(ECO_METAL_EDIT)" || { echo "eco: ECO_METAL_EDIT names no script"; false; }
	$(ECO_METAL_MAKE) synth final views

eco-metal-checks: eco-metal-final
	$(ECO_METAL_MAKE) check-floorplan-final check-base-layers $(ECO_METAL_CHECKS) check-constraints check-views equivalence-final scan-en-timing eco-paths
	$(ECO_METAL_MAKE) check-scan check-reset check-selftest CHECK_NETLIST=$(ECO_NETLIST)
	python3 scripts/gating_fraction.py $(ECO_NETLIST)

eco-metal-signoff: eco-metal-checks
	$(if $(ECO_CONFIG_166),signoff run $(ECO_CONFIG_166) -j $(THREADS) $(SIGNOFF_FLAGS))
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# Slack through each rewired net, at each grade, mode and corner, in the
# change and in its start, each in a session of its own
ECO_PATH_RUNS = $(foreach label,eco start,$(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,slow fast,$(label)/$(grade)/$(mode)/$(corner)))))
eco-paths: $(BUILD)/views/korcula_rrx.lef
	@mkdir -p $(BUILD)/reports/eco_paths
	echo $(ECO_PATH_RUNS) | tr ' ' '\n' | xargs -P $(THREADS) -I RUN sh -c ' \
	    set -- $$(echo RUN | tr / " "); label=$$1; grade=$$2; mode=$$3; corner=$$4; \
	    build=$(BUILD); if [ $$label = start ]; then build=$(START_BUILD); fi; \
	    libs="$(SLOW_LIBS)"; if [ $$corner = fast ]; then libs="$(FAST_LIBS)"; fi; \
	    LABEL=$$label GRADE=$$grade MODE=$$mode CORNER=$$corner LIB_FILES="$$libs" NETLIST=$$build/final/korcula_rrx.v \
	        SPEF_FILE=$$build/views/korcula_rrx_$$corner.spef SDC_FILE=$(BUILD)/constraints/$$grade/korcula_rrx_$$mode.sdc \
	        CHANGED_NETS=$(BUILD)/eco_metal/changed_nets.txt sta -no_init -no_splash -exit flow/eco_paths.tcl \
	        > $(BUILD)/reports/eco_paths/$$label-$$grade-$$mode-$$corner.txt 2>&1'
	for run in $(ECO_PATH_RUNS); do \
	    grep -q "^eco path:" $(BUILD)/reports/eco_paths/$$(echo $$run | tr / -).txt || { echo "eco paths: $$run gave nothing"; exit 1; }; \
	done
	grep -h "^eco path:" $(addprefix $(BUILD)/reports/eco_paths/,$(addsuffix .txt,$(subst /,-,$(ECO_PATH_RUNS)))) \
	    | tee $(BUILD)/reports/eco_paths.txt

# Base layers of the change against its start, which sign-off compares by
# cell but not shape by shape; the check must fail on a copy with one poly
# shape added, and the floorplan check on the start, whose spare is not wired
check-base-layers: $(BUILD)/final/korcula_rrx.gds
	$(BASE_LAYERS) --start $(START_BUILD)/final/korcula_rrx.gds --eco $< --report $(BUILD)/reports/base_layers.txt
	$(BASE_LAYERS) --start $(START_BUILD)/final/korcula_rrx.gds --eco $< --bad $(BUILD)/reports/base_layers_bad.gds
	! $(BASE_LAYERS) --start $(START_BUILD)/final/korcula_rrx.gds --eco $(BUILD)/reports/base_layers_bad.gds \
	    > $(BUILD)/reports/base_layers_bad.txt
	grep -q "layers below Metal1 differ: GatPoly.drawing 5/0" $(BUILD)/reports/base_layers_bad.txt
	! python3 scripts/check_floorplan.py --def $(START_BUILD)/final/korcula_rrx.def --floorplan $(START_BUILD)/floorplan/floorplan.json \
	    --settings $(FLOORPLAN_MK) --config flow/config.mk --chains 9 --ceiling $(FLOORPLAN_CEILING) \
	    --used-spares $(BUILD)/layout/used_spares.txt > $(BUILD)/reports/used_spares_bad.txt
	grep -q "is listed as used, but its output drives nothing" $(BUILD)/reports/used_spares_bad.txt
	@echo "base layers: the checks failed on their bad inputs"

# Release: the model's tests and the verdict runs, then everything from
# synthesis to GDS, the views, the own checks and the whole sign-off of both
# grades with the release bars. Earlier releases are rebuilt from their own
# commits (README, Earlier releases).
RELEASE_FLAGS ?= --release
.PHONY: release
release: model-test verdict
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="$(RELEASE_FLAGS)"

# Reference model
model-test:
	python3 -m pytest -q model/test_model.py

# Testbench, mutants, coverage, the planted faults and the lock, judged by
# sign-off at each grade's period
BENCH_CHECKS = lock,design,bench,mutants,coverage,faults
BENCH_CHECKS_166 ?= $(BENCH_CHECKS)
BENCH_OUT = build/signoff/$(patsubst korcula_rrx%,bench%,$(BLOCK))
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BENCH_OUT) -j $(THREADS)
	signoff run $(SIGNOFF_CONFIG_166) --only $(BENCH_CHECKS_166) --out $(BENCH_OUT)_166 -j $(THREADS)

# CI runs the bench, mutants, coverage and faults at 7.011 ns only, since both
# grades simulate the same RTL; at 6.009 ns it reads the configuration and the
# design. make bench and make signoff run everything at both grades.
bench-ci:
	$(MAKE) --no-print-directory bench BENCH_CHECKS_166=lock,design

# One testbench run in the simulator, for example make sim TEST=stalls SEED=2
TEST ?= workload
SEED ?= 1

# No timing exception may name the beat bus or its valid
check-constraints:
	python3 scripts/check_beat_exceptions.py constraints/korcula_rrx_func.sdc constraints/korcula_rrx_shift.sdc

# Share of flops behind clock gates, synthesized and placed netlists
gating: $(BUILD)/synth/korcula_rrx.v $(BUILD)/layout/3_place.v
	python3 scripts/gating_fraction.py $(BUILD)/synth/korcula_rrx.v
	python3 scripts/gating_fraction.py $(BUILD)/layout/3_place.v

# Corner extraction against the scaled nominal one
# The kit's OpenRCX patterns are nominal, and the post-route stage, the views
# and sign-off scale their capacitance by 1.12 and 0.88. The kit also has
# rule files for its RC corners, and this times the routed block with each,
# setup at the slow corner and hold at the fast one.
RCX_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
EXTRACTION_OUT = $(BUILD)/reports/extraction
extraction-corners: $(BUILD)/views/korcula_rrx.lef
	@mkdir -p $(EXTRACTION_OUT)
	for rc in max min; do \
	    LEF_FILES="$(ECO_LEFS)" DEF_FILE=$(BUILD)/final/korcula_rrx.def RCX_RULES=$(RCX_DIR)/ihp-sg13g2.$$rc.magic.rules \
	        SPEF_FILE=$(EXTRACTION_OUT)/korcula_rrx_$$rc.spef openroad -no_init -no_splash -threads $(THREADS) \
	        -exit flow/extraction_corners.tcl > $(EXTRACTION_OUT)/extract_$$rc.log 2>&1 || exit 1; \
	done
	for spef in $(BUILD)/views/korcula_rrx_slow.spef $(EXTRACTION_OUT)/korcula_rrx_max.spef; do \
	    LIB_FILES="$(SLOW_LIBS)" NETLIST=$(BUILD)/views/korcula_rrx.v SPEF_FILE=$$spef CHECK=-max SDC_FILE=$(FLOW_SDC)/korcula_rrx_func.sdc \
	        sta -no_init -no_splash -threads $(THREADS) -exit flow/extraction_timing.tcl 2>&1 | grep "^extraction:" || exit 1; \
	done
	for spef in $(BUILD)/views/korcula_rrx_fast.spef $(EXTRACTION_OUT)/korcula_rrx_min.spef; do \
	    LIB_FILES="$(FAST_LIBS)" NETLIST=$(BUILD)/views/korcula_rrx.v SPEF_FILE=$$spef CHECK=-min SDC_FILE=$(FLOW_SDC)/korcula_rrx_func.sdc \
	        sta -no_init -no_splash -threads $(THREADS) -exit flow/extraction_timing.tcl 2>&1 | grep "^extraction:" || exit 1; \
	done

# Layout picture of the routed block (release 2.0's, doc/layout.png, is
# drawn by the same script at commit 2af75b1)
picture: $(PICTURE)

$(PICTURE): $(BUILD)/final/korcula_rrx.def flow/layout_picture.py
	DEF_FILE=$< IMAGE_FILE=$(abspath $@) klayout -zz -r flow/layout_picture.py

# Layout picture of the ECO, with the added cells marked
picture-eco: doc/layout_eco.png

doc/layout_eco.png: $(ECO_BUILD)/final/korcula_rrx.def $(BUILD)/final/korcula_rrx.def flow/layout_picture.py
	START_DEF=$(BUILD)/final/korcula_rrx.def DEF_FILE=$< IMAGE_FILE=$(abspath $@) klayout -zz -r flow/layout_picture.py

# Layout picture of a metal-only change, with the wired spares and the nets
# routed again marked
picture-metal-eco: doc/layout_2_1.png

doc/layout_2_1.png: $(ECO_BUILD)/final/korcula_rrx.def flow/layout_picture.py
	USED_SPARES=$(ECO_BUILD)/layout/used_spares.txt CHANGED_NETS=$(ECO_BUILD)/eco_metal/changed_nets.txt \
	    DEF_FILE=$< IMAGE_FILE=$(abspath $@) klayout -zz -r flow/layout_picture.py

clean:
	rm -rf $(BUILD)/*

# Hand-off views
# Each timing model is timed in a top level against the budgets of the SDC and
# compared, port by port, with the flat block at the same corner. The models
# lump each input net into one load, which leaves up to 18 ps on the long
# rst_core_n net at the slow corner. A larger difference is a fault of the
# model, and 20 ps is less than half the 50 ps hold uncertainty. The abstract,
# the pin order and the GDS are held to the routed DEF and to the stream that
# sign-off checks, and each check must then fail on its bad input.
CHECK_VIEWS_DIR ?= $(BUILD)/views
CHECK_VIEWS_DEF ?= $(BUILD)/final/korcula_rrx.def
CHECK_VIEWS_GDS_REFERENCE ?=
CHECK_VIEWS_OUT ?= $(BUILD)/reports/views
VIEWS_SLACK_TOLERANCE = 0.020
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_TOP_LEFS = TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Port slack of the flat block and of a model in the top at one corner:
# corner, Liberty of the cells and the SRAM, model, name of the result
define view_timing
	CORNER=$(1) LIB_FILES="$(2)" NETLIST=$(CHECK_VIEWS_DIR)/korcula_rrx.v SPEF_FILE=$(CHECK_VIEWS_DIR)/korcula_rrx_$(1).spef \
	    SDC_FILE=$(FLOW_SDC)/korcula_rrx_func.sdc SLACK_FILE=$(CHECK_VIEWS_OUT)/flat_$(1).tsv \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/views_flat_timing.tcl > $(CHECK_VIEWS_OUT)/flat_$(1).log 2>&1 \
	    || { tail -20 $(CHECK_VIEWS_OUT)/flat_$(1).log; false; }
	$(call model_timing,$(1),$(2),$(3),$(4))
	python3 scripts/compare_port_timing.py --flat $(CHECK_VIEWS_OUT)/flat_$(1).tsv --model $(CHECK_VIEWS_OUT)/$(4).tsv \
	    --tolerance $(VIEWS_SLACK_TOLERANCE) > $(CHECK_VIEWS_OUT)/$(4).txt; status=$$?; cat $(CHECK_VIEWS_OUT)/$(4).txt; \
	    test $$status -eq 0
endef

# The views' SDC of one grade and mode against the block's own, by the slack
# of every port of the flat block at the slow corner
SDC_TOLERANCE = 0.001
define sdc_timing
	CORNER=slow LIB_FILES="$(SLOW_LIBS)" NETLIST=$(CHECK_VIEWS_DIR)/korcula_rrx.v SPEF_FILE=$(CHECK_VIEWS_DIR)/korcula_rrx_slow.spef \
	    SDC_FILE=$(BUILD)/constraints/$(1)/korcula_rrx_$(2).sdc SLACK_FILE=$(CHECK_VIEWS_OUT)/sdc_block_$(1)_$(2).tsv \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/views_flat_timing.tcl > $(CHECK_VIEWS_OUT)/sdc_block_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(CHECK_VIEWS_OUT)/sdc_block_$(1)_$(2).log; false; }
	CORNER=slow LIB_FILES="$(SLOW_LIBS)" NETLIST=$(CHECK_VIEWS_DIR)/korcula_rrx.v SPEF_FILE=$(CHECK_VIEWS_DIR)/korcula_rrx_slow.spef \
	    SDC_FILE=$(CHECK_VIEWS_DIR)/korcula_rrx_$(1)_$(2).sdc SLACK_FILE=$(CHECK_VIEWS_OUT)/sdc_view_$(1)_$(2).tsv \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/views_flat_timing.tcl > $(CHECK_VIEWS_OUT)/sdc_view_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(CHECK_VIEWS_OUT)/sdc_view_$(1)_$(2).log; false; }
	python3 scripts/compare_port_timing.py --flat $(CHECK_VIEWS_OUT)/sdc_block_$(1)_$(2).tsv \
	    --model $(CHECK_VIEWS_OUT)/sdc_view_$(1)_$(2).tsv --tolerance $(SDC_TOLERANCE) > $(CHECK_VIEWS_OUT)/sdc_$(1)_$(2).txt; \
	    status=$$?; sed 's/^/sdc $(1) $(2): /' $(CHECK_VIEWS_OUT)/sdc_$(1)_$(2).txt; test $$status -eq 0
endef

define model_timing
	CORNER=$(1) $(VIEW_TOP_LEFS) BLOCK_LEF=$(CHECK_VIEWS_DIR)/korcula_rrx.lef LIB_FILES="$(firstword $(2))" MODEL_LIB=$(3) \
	    FLAT_SLACK_FILE=$(CHECK_VIEWS_OUT)/flat_$(1).tsv SLACK_FILE=$(CHECK_VIEWS_OUT)/$(4).tsv \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/views_top_timing.tcl > $(CHECK_VIEWS_OUT)/$(4).log 2>&1 \
	    || { tail -20 $(CHECK_VIEWS_OUT)/$(4).log; false; }
endef

# Bank clocks on the extracted final layout
# The SRAM has no timing arc between its two clock pins, so sign-off cannot
# see how far apart they are. Each corner is timed in a session of its own,
# and the check fails when a bank's pins lie more than 0.4 ns apart. The
# leads against the write and capture registers are listed beside it.
BANK_CLOCK_OUT = $(BUILD)/reports/bank_clocks
define bank_clock_table
python3 scripts/check_bank_clocks.py $(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 0
endef

.PHONY: check-bank-clocks
check-bank-clocks: $(BUILD)/views/korcula_rrx.lef
	@mkdir -p $(BANK_CLOCK_OUT)
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	    LIB_FILES="$$libs" NETLIST=$(BUILD)/views/korcula_rrx.v SPEF_FILE=$(BUILD)/views/korcula_rrx_$$corner.spef \
	        SDC_FILE=$(FLOW_SDC)/korcula_rrx_func.sdc CORNER=$$corner OUT_FILE=$(BANK_CLOCK_OUT)/$$corner.tsv \
	        sta -no_init -no_splash -threads $(THREADS) -exit flow/bank_clock_check.tcl > $(BANK_CLOCK_OUT)/$$corner.log 2>&1 \
	        || { tail -5 $(BANK_CLOCK_OUT)/$$corner.log; exit 1; }; \
	done
	$(call bank_clock_table,$(BANK_CLOCK_OUT)/slow.tsv $(BANK_CLOCK_OUT)/fast.tsv,$(BANK_CLOCK_OUT)/table.txt)
	! { $(call bank_clock_table,tests/cases/bank_clocks_bad.tsv,$(BANK_CLOCK_OUT)/bad.txt); } > /dev/null
	grep -q "1 banks with their clock pins more than 0.4 ns apart" $(BANK_CLOCK_OUT)/bad.txt

.PHONY: check-views
check-views:
	@mkdir -p $(CHECK_VIEWS_OUT)
	python3 scripts/check_views.py files $(CHECK_VIEWS_DIR)
	$(call view_timing,slow,$(SLOW_LIBS),$(CHECK_VIEWS_DIR)/korcula_rrx_slow.lib,model_slow)
	$(call view_timing,fast,$(FAST_LIBS),$(CHECK_VIEWS_DIR)/korcula_rrx_fast.lib,model_fast)
	$(call sdc_timing,166,func)
	$(call sdc_timing,166,shift)
	$(call sdc_timing,142,func)
	$(call sdc_timing,142,shift)
	python3 scripts/check_views.py lef --lef $(CHECK_VIEWS_DIR)/korcula_rrx.lef --def $(CHECK_VIEWS_DEF) \
	    --pin-order $(PIN_ORDER) --pin-order $(CHECK_VIEWS_DIR)/korcula_rrx_pin_order.csv
	$(KLAYOUT_PYTHON) scripts/check_views.py gds --gds $(CHECK_VIEWS_DIR)/korcula_rrx.gds \
	    $(if $(CHECK_VIEWS_GDS_REFERENCE),--reference $(CHECK_VIEWS_GDS_REFERENCE),--config $(SIGNOFF_CONFIG)) \
	    --macro $(FLOORPLAN_MACRO) --macro-gds $(SRAM_DIR)/gds/$(FLOORPLAN_MACRO).gds --count 8
	@echo "self-test of the view checks on bad inputs"
	! python3 scripts/compare_port_timing.py --flat tests/cases/views_flat.tsv \
	    --model tests/cases/views_model_bad.tsv --tolerance $(VIEWS_SLACK_TOLERANCE) > $(CHECK_VIEWS_OUT)/slack_bad.txt
	grep -q "hold of report_valid is 63.0 ps better in the model" $(CHECK_VIEWS_OUT)/slack_bad.txt
	grep -q "hold of scan_in\[0\] is timed in the flat block only" $(CHECK_VIEWS_OUT)/slack_bad.txt
	python3 scripts/make_bad_views.py liberty $(CHECK_VIEWS_DIR)/korcula_rrx_slow.lib $(CHECK_VIEWS_OUT)/changed_arc_slow.lib \
	    --pin "beat_data[5]" --shift 0.1
	$(call model_timing,slow,$(SLOW_LIBS),$(CHECK_VIEWS_OUT)/changed_arc_slow.lib,changed_arc_slow)
	! python3 scripts/compare_port_timing.py --flat $(CHECK_VIEWS_OUT)/flat_slow.tsv --model $(CHECK_VIEWS_OUT)/changed_arc_slow.tsv \
	    --tolerance $(VIEWS_SLACK_TOLERANCE) > $(CHECK_VIEWS_OUT)/changed_arc_slow.txt
	grep -q "FAIL setup of beat_data\[5\] is" $(CHECK_VIEWS_OUT)/changed_arc_slow.txt
	! python3 scripts/check_views.py lef --lef tests/cases/views_bad.lef --def tests/cases/views_bad.def \
	    --pin-order tests/cases/views_bad_pins.csv > $(CHECK_VIEWS_OUT)/lef_bad.txt
	grep -q "pin beat_data\[0\] is on TopMetal2" $(CHECK_VIEWS_OUT)/lef_bad.txt
	grep -q "left edge: the LEF's order differs" $(CHECK_VIEWS_OUT)/lef_bad.txt
	grep -q "supply pin VSS has shapes on \['Metal5'\]" $(CHECK_VIEWS_OUT)/lef_bad.txt
	grep -q "obstructions on .*TopMetal2" $(CHECK_VIEWS_OUT)/lef_bad.txt
	sed '/^set_output_delay 3.8500 .*-max .*report_valid/s/3.8500/3.9000/' $(CHECK_VIEWS_DIR)/korcula_rrx_166_func.sdc > $(CHECK_VIEWS_OUT)/sdc_bad.sdc
	! cmp -s $(CHECK_VIEWS_DIR)/korcula_rrx_166_func.sdc $(CHECK_VIEWS_OUT)/sdc_bad.sdc
	CORNER=slow LIB_FILES="$(SLOW_LIBS)" NETLIST=$(CHECK_VIEWS_DIR)/korcula_rrx.v SPEF_FILE=$(CHECK_VIEWS_DIR)/korcula_rrx_slow.spef \
	    SDC_FILE=$(CHECK_VIEWS_OUT)/sdc_bad.sdc SLACK_FILE=$(CHECK_VIEWS_OUT)/sdc_bad.tsv \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/views_flat_timing.tcl > $(CHECK_VIEWS_OUT)/sdc_bad.log 2>&1
	! python3 scripts/compare_port_timing.py --flat $(CHECK_VIEWS_OUT)/sdc_block_166_func.tsv --model $(CHECK_VIEWS_OUT)/sdc_bad.tsv \
	    --tolerance $(SDC_TOLERANCE) > $(CHECK_VIEWS_OUT)/sdc_bad.txt
	grep -q "FAIL setup of report_valid is" $(CHECK_VIEWS_OUT)/sdc_bad.txt
	$(KLAYOUT_PYTHON) scripts/make_bad_views.py gds $(CHECK_VIEWS_OUT)/abstract_srams.gds --macro $(FLOORPLAN_MACRO)
	! $(KLAYOUT_PYTHON) scripts/check_views.py gds --gds $(CHECK_VIEWS_OUT)/abstract_srams.gds \
	    --reference $(CHECK_VIEWS_DIR)/korcula_rrx.gds --macro $(FLOORPLAN_MACRO) \
	    --macro-gds $(SRAM_DIR)/gds/$(FLOORPLAN_MACRO).gds --count 8 > $(CHECK_VIEWS_OUT)/gds_bad.txt
	grep -q "differs from the stream that sign-off checks" $(CHECK_VIEWS_OUT)/gds_bad.txt
	grep -q "SRAM cells are missing or ghosts" $(CHECK_VIEWS_OUT)/gds_bad.txt
	grep -q "has no shapes on Activ" $(CHECK_VIEWS_OUT)/gds_bad.txt
	@echo "every view check failed on its bad input"

# scan_en at every SE and SCE pin in the shift mode, each corner, on the views'
# netlist and parasitics
scan-en-timing: $(BUILD)/views/korcula_rrx.lef
	@mkdir -p $(BUILD)/reports
	for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; if [ $$corner = fast ]; then libs="$(FAST_LIBS)"; fi; \
	    LIB_FILES="$$libs" NETLIST=$(BUILD)/views/korcula_rrx.v SPEF_FILE=$(BUILD)/views/korcula_rrx_$$corner.spef \
	        SDC_FILE=$(FLOW_SDC)/korcula_rrx_shift.sdc sta -no_init -no_splash -threads $(THREADS) -exit flow/scan_en_timing.tcl \
	        > $(BUILD)/reports/scan_en_$$corner.txt 2>&1 || exit 1; \
	    grep "^scan_en:" $(BUILD)/reports/scan_en_$$corner.txt || exit 1; \
	    if grep -q VIOLATED $(BUILD)/reports/scan_en_$$corner.txt; then echo "scan_en misses timing at $$corner"; exit 1; fi; \
	done

# Korcula-RRX

BUILD_DIR ?= build/korcula_rrx
DESIGN_JSON ?= design.json
NUM_TAPS ?= $(shell sed -n 's/.*parameter int NUM_TAPS = \([0-9]*\).*/\1/p' rtl/korcula_rrx.sv)
THREADS ?= 8

DESIGN_ROOT := $(dir $(abspath $(DESIGN_JSON)))
BUILD := $(abspath $(BUILD_DIR))
RTL_FILES := $(addprefix $(DESIGN_ROOT),$(shell python3 -c "import json,sys; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null))
SIGNOFF_CONFIG ?= signoff/korcula_rrx.toml

include flow/floorplan.mk

.PHONY: all ci model-test bench sim synth floorplan place equivalence early check-floorplan gating check-scan check-reset check-selftest check-constraints region-density pin-order signoff picture clean FORCE
all: place
ci: model-test bench place equivalence early check-floorplan gating check-constraints check-scan check-reset check-selftest

# Content stamps
# A stamp is rewritten only when the hash of its inputs and settings changes,
# so a stage reruns when its inputs change in content, never for a new date.
define content_stamp
$(BUILD)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) changed"; fi
endef

# Stage inputs
SYNTH_INPUTS = $(RTL_FILES) $(DESIGN_JSON) constraints/korcula_rrx_func.sdc tools/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth/korcula_rrx.v flow/floorplan.py flow/floorplan.mk flow/config.mk constraints/korcula_rrx_func.sdc \
                   flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS = $(BUILD)/layout/2_floorplan.odb flow/scan_stitch.tcl flow/config.mk constraints/korcula_rrx_func.sdc
CTS_INPUTS = $(BUILD)/layout/3_place.odb $(BUILD)/layout/2_floorplan.sdc constraints/korcula_rrx_func.sdc flow/route.mk \
             flow/pre_cts.tcl flow/post_cts.tcl flow/stage_report.tcl
GRT_INPUTS = $(BUILD)/layout/4_cts.odb $(BUILD)/layout/4_cts.sdc flow/route.mk flow/route_tracks.tcl flow/post_grt.tcl \
             flow/stage_report.tcl
ROUTE_INPUTS = $(BUILD)/layout/5_1_grt.odb $(BUILD)/layout/5_1_grt.sdc flow/route.mk
FINAL_INPUTS = $(BUILD)/layout/5_2_route.odb $(BUILD)/layout/5_1_grt.sdc flow/route.mk
VIEWS_INPUTS = $(BUILD)/layout/6_final.odb flow/block_views.tcl constraints/korcula_rrx_func.sdc constraints/korcula_rrx_shift.sdc
EQUIVALENCE_INPUTS = $(RTL_FILES) $(DESIGN_JSON) $(BUILD)/layout/3_place.v $(BUILD)/synth/korcula_rrx.v

include tools/flow.mk

synth: $(BUILD)/synth/korcula_rrx.v
floorplan: $(BUILD)/layout/2_floorplan.def
place: $(BUILD)/layout/3_place.def $(BUILD)/reports/placed_timing.txt
cts: $(BUILD)/layout/4_cts.def
grt: $(BUILD)/layout/5_1_grt.def
route: $(BUILD)/layout/5_2_route.def
final: $(BUILD)/final/korcula_rrx.def $(BUILD)/final/korcula_rrx.gds
views: $(BUILD)/views/korcula_rrx.lef
equivalence: $(BUILD)/equivalence/passed

# Floorplan and scan targets against the placed design
check-floorplan: $(BUILD)/layout/3_place.def
	python3 scripts/check_floorplan.py --def $< --floorplan $(BUILD)/floorplan/floorplan.json \
	    --settings flow/floorplan.mk --config flow/config.mk --chains 9

# Sign-off of constraints and taps on the placed DEF
early: $(BUILD)/layout/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Pin order for the top level, from the routed DEF
pin-order: $(BUILD)/final/korcula_rrx.def
	python3 scripts/pin_order.py $< -o doc/pin_order.csv

# Whole sign-off from the checkout to GDS, with the own checks on the final
# netlist
FINAL_NETLIST = $(BUILD)/final/korcula_rrx.v

signoff: final views
	$(MAKE) --no-print-directory check-floorplan check-constraints region-density
	$(MAKE) --no-print-directory check-scan check-reset check-selftest CHECK_NETLIST=$(FINAL_NETLIST)
	python3 scripts/gating_fraction.py $(FINAL_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# Reference model
model-test:
	python3 -m pytest -q model/test_model.py

# Testbench, mutants, coverage and the lock, judged by sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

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

# Layout picture of the routed block
picture: doc/layout.png

doc/layout.png: $(BUILD)/final/korcula_rrx.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(abspath $@) openroad -no_init -no_splash -exit -threads $(THREADS) flow/layout_picture.tcl

clean:
	rm -rf $(BUILD)/*

# Functional ECO by laypnr: the two stages that take the place of detailed
# routing and the post-route repair in the ECO's build folder

ECO_STAGE = $(BUILD)/eco

# New registers and their cones into the routed start database
$(eval $(call content_stamp,functional_eco,$(START_BUILD)/layout/6_final.odb $(START_BUILD)/final/korcula_rrx.v \
    $(BUILD)/synth/korcula_rrx.v scripts/eco_cones.py flow/eco_functional.tcl $(CONSTRAINTS),$(shell $(LAYPNR) -version)))
$(BUILD)/layout/5_2_route.odb: $(BUILD)/stamps/functional_eco.sha256
	@mkdir -p $(@D) $(BUILD)/reports $(ECO_STAGE)
	python3 scripts/eco_cones.py --start $(START_BUILD)/final/korcula_rrx.v --patched $(BUILD)/synth/korcula_rrx.v \
	    --liberty $(SLOW_LIBS) --tcl $(ECO_STAGE)/eco_edits.tcl --summary $(ECO_STAGE)/cones.json
	DB_FILE=$(START_BUILD)/layout/6_final.odb REPORTS_DIR=$(BUILD)/reports ECO_EDITS=$(ECO_STAGE)/eco_edits.tcl \
	    LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(FLOW_SDC)/korcula_rrx_func.sdc RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	    SCAN_FLOP=$(FLOORPLAN_SCAN_FLOP) SCAN_CHAINS_IN=$(START_BUILD)/layout/scan_chains.txt \
	    SCAN_CHAINS_OUT=$(@D)/scan_chains.txt HELD_FILE=$(ECO_STAGE)/held.tcl OUTPUT_DB=$@ \
	    $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/eco_functional.tcl > $(BUILD)/reports/eco_functional.log 2>&1 \
	    || { tail -20 $(BUILD)/reports/eco_functional.log; false; }
	cp $(START_BUILD)/layout/5_1_grt.sdc $(@D)/5_1_grt.sdc
	head -2 $(BUILD)/reports/eco_functional.txt

# Post-route repair in both modes, round after round, until a round changes
# nothing; then the start fill goes back and the start cells are released
$(BUILD)/layout/5_1_grt.sdc: $(BUILD)/layout/5_2_route.odb

$(eval $(call content_stamp,eco,$(BUILD)/layout/5_2_route.odb flow/eco.tcl flow/eco_fill_back.tcl flow/parasitics.tcl \
    $(CONSTRAINTS) tools/eco.mk,$(shell $(LAYPNR) -version)))
$(BUILD)/layout/5_3_eco.odb: $(BUILD)/stamps/eco.sha256
	$(call repair_rounds,$(BUILD)/layout/5_2_route.odb,$(ECO_STAGE),$(ECO_STAGE)/repaired.odb)
	@if tail -n 10 $(BUILD)/reports/eco_rounds.txt | grep "after:" | grep -q -- "_wns -"; then \
	    echo "eco: a corner misses timing after the last round"; exit 1; \
	fi
	DB_FILE=$(ECO_STAGE)/repaired.odb HELD_FILE=$(ECO_STAGE)/held.tcl REPORT_FILE=$(BUILD)/reports/eco_fill_back.txt OUTPUT_DB=$@ \
	    $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/eco_fill_back.tcl > $(BUILD)/reports/eco_fill_back.log 2>&1 \
	    || { tail -20 $(BUILD)/reports/eco_fill_back.log; false; }
	cat $(BUILD)/reports/eco_fill_back.txt

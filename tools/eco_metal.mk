# Metal-only ECO by laypnr on the routed start database
# The change's own script rewires spare cells; the changed nets are then
# routed with every other wire held, and the flow's final report and GDS are
# written from the result. No fill cells are inserted again.

ECO_METAL_STAGE = $(BUILD)/eco_metal
ECO_ROUTE_LAYERS = ECO_BOTTOM_LAYER=Metal1 ECO_TOP_LAYER=Metal3
ECO_ROUTE_ARGS = -bridge_antennas

$(eval $(call content_stamp,metal_eco,$(START_BUILD)/layout/6_final.odb $(START_BUILD)/layout/6_final.sdc \
    $(ECO_METAL_EDIT) flow/eco_metal_route.tcl tools/eco_wiring.tcl tools/eco_metal.mk,$(ECO_ROUTE_LAYERS) $(shell $(LAYPNR) -version)))
$(BUILD)/layout/6_final.odb: $(BUILD)/stamps/metal_eco.sha256
	@test -n "$(ECO_METAL_EDIT)" -a -f "$(ECO_METAL_EDIT)" || { echo "eco: ECO_METAL_EDIT names no script"; false; }
	@mkdir -p $(ECO_METAL_STAGE) $(BUILD)/reports $(BUILD)/final $(RESULTS) $(@D)
	DB_FILE=$(START_BUILD)/layout/6_final.odb REPORT_FILE=$(BUILD)/reports/eco_metal_edit.txt \
	    CHANGED_NETS=$(ECO_METAL_STAGE)/changed_nets.txt USED_SPARES=$(@D)/used_spares.txt OUTPUT_DB=$(ECO_METAL_STAGE)/edited.odb $(ECO_ROUTE_LAYERS) \
	    $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(ECO_METAL_EDIT) > $(BUILD)/reports/eco_metal_edit.log 2>&1 \
	    || { tail -20 $(BUILD)/reports/eco_metal_edit.log; false; }
	rm -f $(ECO_METAL_STAGE)/route_drc.rpt
	DB_FILE=$(ECO_METAL_STAGE)/edited.odb REPORT_FILE=$(BUILD)/reports/eco_metal_route.txt CHANGED_NETS=$(ECO_METAL_STAGE)/changed_nets.txt \
	    $(ECO_ROUTE_LAYERS) ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_WIRING_CHECK=tools/eco_wiring.tcl \
	    DRC_FILE=$(ECO_METAL_STAGE)/route_drc.rpt OUTPUT_DB=$(ECO_METAL_STAGE)/routed.odb \
	    $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/eco_metal_route.tcl > $(BUILD)/reports/eco_metal_route.log 2>&1 \
	    || { tail -20 $(BUILD)/reports/eco_metal_route.log; false; }
	cat $(BUILD)/reports/eco_metal_edit.txt $(BUILD)/reports/eco_metal_route.txt
	cp $(START_BUILD)/layout/scan_chains.txt $(@D)/scan_chains.txt
	rm -f $(RESULTS)/6_*
	cp $(ECO_METAL_STAGE)/routed.odb $(RESULTS)/6_1_fill.odb
	cp $(START_BUILD)/layout/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(START_BUILD)/layout/6_final.sdc $(RESULTS)/5_route.sdc
	$(ORFS_ROUTE) do-6_final.sdc do-6_report
	$(ORFS_ROUTE) do-gds
	cp $(RESULTS)/6_final.def $(@D)/6_final.def
	cp $(RESULTS)/6_final.sdc $(@D)/6_final.sdc
	cp $(RESULTS)/6_final.v $(BUILD)/final/korcula_rrx.v
	cp $(RESULTS)/6_final.gds $(BUILD)/final/korcula_rrx.gds
	cp $(RESULTS)/6_final.def $(BUILD)/final/korcula_rrx.def
	cp $(RESULTS)/6_final.odb $@

$(BUILD)/layout/6_final.def $(BUILD)/final/korcula_rrx.def $(BUILD)/final/korcula_rrx.gds: $(BUILD)/layout/6_final.odb

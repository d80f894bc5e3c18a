# Floorplan targets of release 3.0, read by the floorplan generator and the
# floorplan check
FLOORPLAN_UTILIZATION = 53
FLOORPLAN_UTILIZATION_TOLERANCE = 1
FLOORPLAN_MIN_CHANNEL = 40
FLOORPLAN_SLICE_HEIGHT = 215
FLOORPLAN_BANK_HALO = 4
FLOORPLAN_MARGIN = 10
FLOORPLAN_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
FLOORPLAN_SCAN_FLOP = sg13g2_sdfrbpq_1
# Spare cells, in percent of the standard-cell area
FLOORPLAN_SPARE_SHARE = 1.0

# Outline frozen at RTL freeze: a 2:1 core sized at 53% on the scan-swapped
# netlist at 96 taps with the eight banks
FLOORPLAN_CORE_HEIGHT = 1179.36

# Generator, its own arguments and the placement regions: three tile rows
FLOORPLAN_GENERATOR = flow/floorplan.py
FLOORPLAN_REGIONS = flow/regions.tcl
FLOORPLAN_SOURCES = flow/floorplan.py flow/regions.tcl
FLOORPLAN_ARGS = --min-channel $(FLOORPLAN_MIN_CHANNEL) --slice-height $(FLOORPLAN_SLICE_HEIGHT) --core-height $(FLOORPLAN_CORE_HEIGHT)
FLOORPLAN_MIN_CORE_WIDTH = 2190
# Tap counts of the verdict runs
FLOORPLAN_VERDICT_TAPS = 128 160
# Behavioural core of the SRAM's simulation model
FLOORPLAN_SRAM_CORE_MODEL = RM_IHPSG13_2P_core_behavioral_bm_bist_ideal

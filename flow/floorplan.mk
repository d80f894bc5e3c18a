# Floorplan targets, read by the floorplan generator and the floorplan check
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

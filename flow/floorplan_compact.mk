# Floorplan targets of the compact derivative, read by its floorplan
# generator and the floorplan check: eight 64-word banks in two columns of
# four tiles, flush with the core's left and right edges, with the detector,
# STS generator and ring interface in the middle column and the port logic in
# a band along the bottom edge
FLOORPLAN_UTILIZATION = 53
FLOORPLAN_UTILIZATION_TOLERANCE = 1
FLOORPLAN_BANK_HALO = 4
FLOORPLAN_MARGIN = 10
FLOORPLAN_MACRO = RM_IHPSG13_2P_64x32_c2
FLOORPLAN_SCAN_FLOP = sg13g2_sdfrbpq_1
# Spare cells, in percent of the standard-cell area
FLOORPLAN_SPARE_SHARE = 1.0
# Height of the band along the bottom edge, and how far each slice's band
# reaches past its bank's inner edge into the middle column
FLOORPLAN_BOTTOM_BAND = 90.72
FLOORPLAN_BAND_REACH = 150
# Narrowest middle column beside the bands' reach, for the vertical routes
FLOORPLAN_MIN_CHANNEL = 300

# Generator, its own arguments and the placement regions: two columns of tiles
FLOORPLAN_GENERATOR = flow/floorplan_columns.py
FLOORPLAN_REGIONS = flow/regions_columns.tcl
FLOORPLAN_SOURCES = flow/floorplan.py flow/floorplan_columns.py flow/regions_columns.tcl
FLOORPLAN_ARGS = --bottom-band $(FLOORPLAN_BOTTOM_BAND) --band-reach $(FLOORPLAN_BAND_REACH) --min-channel $(FLOORPLAN_MIN_CHANNEL) \
                 --core-height $(FLOORPLAN_CORE_HEIGHT)
# Two banks, two bands' reach and the narrowest middle column
FLOORPLAN_MIN_CORE_WIDTH = 2006
# Clock tree of buffers alone
# Left to choose, the tree builder built this outline's tree of inverter
# pairs, 1.4 to 1.7 ns deep, whose nets near the root already arrive 0.6 ns
# after the clock, too late for the right column's banks to lead their
# registers by 1.05 ns.
FLOORPLAN_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Tap counts of the verdict runs: the 64-word banks hold up to 128 taps
FLOORPLAN_VERDICT_TAPS = 128
# Behavioural core of the SRAM's simulation model
FLOORPLAN_SRAM_CORE_MODEL = RM_IHPSG13_2P_core_behavioral_ideal

# Outline frozen at RTL freeze: a 2:1 core sized at 53% on what placement
# starts from (the derivative's synthesis at 96 taps) with the eight banks
FLOORPLAN_CORE_HEIGHT = 1028.16

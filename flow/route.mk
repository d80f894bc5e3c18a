# Korcula-RRX layout settings from the clock tree to the final layout
# Placement reads config.mk alone, so a change here leaves the placed design as it is.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# The SRAM has no -40 C view, so its fast corner is the -55 C one.
KIT_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(FLOORPLAN_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(FLOORPLAN_MACRO)_fast_1p32V_m55C.lib

# Repair margins
# DIN and ADDR of the banks ask up to 1.15 ns of hold at the slow corner, so
# hold is repaired with a margin that covers the SRAM inputs too.
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired to 0.25 ns. At 0.1 ns the upper accumulator gates'
# enables and the readback data kept +0.007 ns at sign-off, behind a carry
# cell with a 1.3 ns slew that the repair left alone.
export SETUP_SLACK_MARGIN = 0.25

# Clock tree
# The kit's fanout limit of 8 holds on clock nets, so no cluster may be larger.
# Timing is repaired in our own hook, after the port budgets have been moved
# onto the built tree.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# Global routing
# The flow's repair on the first global routes is off: post_grt.tcl repairs on
# a full route of its own, which the final routes resemble far more closely.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_tracks.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_grt.tcl

# Fill
# Decap cells break rule M1.b of the kit's deck, so only plain fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

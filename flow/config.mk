# Korcula-RRX layout settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build/korcula_rrx
# Floorplan settings of the block: flow/floorplan.mk (release 3.0) or
# flow/floorplan_compact.mk (the compact derivative)
FLOORPLAN_MK ?= flow/floorplan.mk
include $(PROJECT_ROOT)/$(FLOORPLAN_MK)

# Design
export DESIGN_NAME = korcula_rrx
export DESIGN_NICKNAME = korcula_rrx
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(BUILD_DIR)/orfs
export NUM_CORES = 8

# Synthesis
# The netlist comes from our own synthesis script, so this stage only copies it.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/korcula_rrx.v

# Constraints
# scan_en stays free in the flow's SDC, so that shift paths get hold repair.
# The SDC is the build's copy with the grade's period typed in.
export SDC_FILE = $(BUILD_DIR)/constraints/$(CORE_GRADE)/korcula_rrx_func.sdc
export SCAN_EN_FREE = 1

# Libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(FLOORPLAN_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(FLOORPLAN_MACRO).gds
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(FLOORPLAN_MACRO)_slow_1p08V_125C.lib

# Floorplan
-include $(BUILD_DIR)/floorplan/outline.mk
export FLOORPLAN_SETTINGS = $(BUILD_DIR)/floorplan/floorplan.tcl
export SCAN_FLOP = $(FLOORPLAN_SCAN_FLOP)
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/$(FLOORPLAN_REGIONS)
export MACRO_PLACE_HALO = $(FLOORPLAN_BANK_HALO) $(FLOORPLAN_BANK_HALO)
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pdn_check.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/bank_ties.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/pre_resize.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/pre_repair.tcl
export SPARE_SHARE = $(FLOORPLAN_SPARE_SHARE)

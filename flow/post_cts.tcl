# Constraints on the built tree, then setup and hold repair

# Port budgets
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only once the tree is built, so it is read a second time here.
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)

# scan_en
# Both sign-off modes hold scan_en by case analysis, so its paths to the
# enables are never timed there. The flow leaves it free for the hold repair
# of shift paths, and this keeps its fixed buffer tree out of setup repair.
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage_name 4_cts
source [file join [file dirname [info script]] stage_report.tcl]

# Constraints on the built tree, then setup and hold repair

# Port budgets
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only once the tree is built, so it is read a second time here.
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)

# scan_en
# The functional mode holds scan_en low and the shift mode times it at the
# shift period. The flow leaves it free for the hold repair of shift paths, and
# this keeps its tree out of setup repair at the functional period.
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage_name 4_cts
source [file join [file dirname [info script]] stage_report.tcl]

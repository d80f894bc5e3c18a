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

# Port buffers
# Setup repair can take out the buffer between a port and its logic, which
# sign-off requires at every port, so these buffers and their port nets are
# kept as placed.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
            $net setDoNotTouch 1
        }
    }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage_name 4_cts
source [file join [file dirname [info script]] stage_report.tcl]

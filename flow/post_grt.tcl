# Global routes again after repair, then timing

# The repairs after global routing add about 200 buffers, most in the port
# logic of the bottom band, and the incremental routing of their nets reroutes
# only the nets around an overflow, in up to three passes. That left one gcell
# edge one track over, so the whole design is routed once more after the last
# repair.
set block [ord::get_db_block]
foreach category [$block getMarkerCategories] {
    if {[string match "Global route*" [$category getName]]} {
        odb::dbMarkerCategory_destroy $category
    }
}
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
estimate_parasitics -global_routing

# Overflow
# The router marks each gcell edge over capacity in the category below, and
# leaves it out when none is.
set category [$block findMarkerCategory "Global route"]
set overflow_edges [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]

set stage_name 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]
set report [open $::env(REPORTS_DIR)/${stage_name}_timing.txt a]
puts $report "summary: overflow_edges $overflow_edges"
close $report

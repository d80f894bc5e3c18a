# Repair on the final global routes, hold cells one per endpoint, global routes again, then timing

set block [ord::get_db_block]
set db [ord::get_db]

proc clear_route_markers {block} {
    foreach category [$block getMarkerCategories] {
        if {[string match "Global route*" [$category getName]]} {
            odb::dbMarkerCategory_destroy $category
        }
    }
}

# Routes for the repair
# The flow's own repair after global routing is off (route.mk). On the first
# routes of this stage, detours around the crowded bottom band put the port
# and report clock leaves later than their final routes do, and that repair
# padded about 190 ends that met hold on the final routes. The whole design is
# therefore routed once before the repair and once after it, and hold is
# repaired here alone.
clear_route_markers $block
global_route -congestion_iterations 30
estimate_parasitics -global_routing

repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold cells
# The timing repair pads a hold miss with strings of small buffers, about two
# for each end. Here each end below the margin gets one cell in front of its
# pin, the fastest of the list that lifts it over the margin at both corners
# while its setup slack stays positive, and a second only where the slowest
# cell falls short.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_count 0
set skipped {}
for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [$end pin]
        if {![$pin is_top_level_port]} {
            lappend pins [get_full_name $pin]
        }
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} break
    puts "post_grt: round $round, [llength $pins] ends under the hold margin"
    foreach name $pins {
        set pin [get_pins $name]
        if {[get_property $pin slack_min] >= $hold_margin || $name in $skipped} continue

        # The scan_en tree and the port nets are dont_touch, so an end on
        # them is left to the post-route stage.
        if {[[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch]} {
            lappend skipped $name
            puts "post_grt: $name is on a dont_touch net, no hold cell"
            continue
        }
        set instance [sta::sta_to_db_inst [$pin instance]]
        set box [$instance getBBox]
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $name] -buffer_name hold -net_name hold_net \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        set driver ""
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        $driver setSourceType TIMING
        estimate_parasitics -global_routing
        set kept ""
        foreach cell $hold_cells {
            $driver swapMaster [$db findMaster $cell]
            if {[get_property $pin slack_max] < 0.0} break
            set kept $cell
            if {[get_property $pin slack_min] >= $hold_margin} break
        }
        if {$kept eq ""} {
            remove_buffers [$driver getName]
            lappend skipped $name
            puts "post_grt: $name has no setup slack for a hold cell"
            continue
        }
        $driver swapMaster [$db findMaster $kept]
        incr hold_count
    }
    estimate_parasitics -global_routing
}
puts "post_grt: $hold_count hold cells, hold slack [format %.3f [sta::worst_slack -min]] ns"
detailed_placement
check_placement -verbose

# Final routes
# The repairs add a few hundred cells, mostly in the port logic of the bottom
# band, and an incremental route of their nets left gcell edges over, so the
# whole design is routed once more.
clear_route_markers $block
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

# Post-route timing repair on extracted parasitics

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)


# Parasitics of each corner
# Before the repair, each corner's SPEF is the one extracted from the routed
# DEF as sign-off does it. After a repair, the touched layout is extracted
# here, with the database's own extraction, which gives less resistance, so
# the figures after a change are a little optimistic.
proc read_extracted {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef_file $::env(REPORTS_DIR)/eco_nominal.spef
    write_spef $spef_file
    set file [open $spef_file]
    set spef [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled
        set file [open $::env(REPORTS_DIR)/eco_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $::env(REPORTS_DIR)/eco_$corner.spef
    }
}
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

set ::clock_tree_built 1
source $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc timing_summary {label} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%s: %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    return $lines
}
set before [timing_summary before]

# Cells before the repair
foreach inst [$block getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
    set place_of([$inst getName]) [$inst getLocation]
}

# Repair
# Each repair runs only when an end misses at some corner, and then with no
# margin and no rebuilt logic, so that a layout that meets timing comes out
# unchanged.
proc worst {kind} {
    return [tcl::mathfunc::min [sta::worst_slack $kind -corner slow] [sta::worst_slack $kind -corner fast]]
}
if {[worst -max] < 0.0} {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning
}
if {[worst -min] < 0.0} {
    repair_timing -hold -hold_margin 0.0
}

# Cells that changed
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_of($name)]} {
        lappend added $inst
    } elseif {$master_of($name) ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed 0
foreach name [array names master_of] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set changed [concat $added $resized]

# Nets left without wires
# The setup repair can try a buffer on a net and take it back, which leaves
# the net's wires destroyed with no cell changed (426 open nets in one run).
set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unwired $net
    }
}

# Legalize and reroute the touched nets
set rerouted 0
if {[llength $changed] || $removed || [llength $unwired]} {
    set_routing_layers -signal Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.45
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -start_incremental
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists place_of($name)] && $place_of($name) eq [$inst getLocation]
            && $master_of($name) eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $unwired {
        dict set touched [$net getName] $net
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set rerouted [dict size $touched]
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    read_extracted
}

# Report
set report [open $reports/eco.txt w]
puts $report [join $before \n]
puts $report [join [timing_summary after] \n]
puts $report "changes: added [llength $added] resized [llength $resized] removed $removed rerouted_nets $rerouted unwired [llength $unwired]"
foreach inst [lrange $changed 0 49] {
    puts $report "changed: [$inst getName] [[$inst getMaster] getName]"
}
close $report
file delete {*}[glob -nocomplain $reports/eco_*.spef]

write_db $::env(OUTPUT_DB)

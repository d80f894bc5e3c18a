# Hand-off views of the final layout, one corner or one mode a session

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
set views $::env(VIEWS_DIR)
set design [[ord::get_db_block] getName]

# Parasitics of the session's corner, from parasitics.tcl
read_spef $::env(SPEF_FILE)

# Constraints on the built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)

# Derates of the SDC
# Only design-wide derates with equal cell and wire factors are accepted,
# because the model's output arcs are scaled as a whole below.
array set derate {early,cell 1.0 early,net 1.0 late,cell 1.0 late,net 1.0}
set file [open $::env(SDC_FILE)]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_timing_derate\s} $line]} continue
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side factor kind]} {
        error "block_views: derate of a form that the model cannot follow: $line"
    }
    set derate($side,$kind) $factor
}
close $file
foreach side {early late} {
    if {$derate($side,cell) != $derate($side,net)} {
        error "block_views: $side derates differ on cells ($derate($side,cell)) and wires ($derate($side,net))"
    }
}

proc scale_tables {lines factor} {
    set scaled {}
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*\}} $line]} {
            set inside 0
        } elseif {$inside && ![regexp {index_} $line]} {
            set parts [split $line \"]
            for {set index 1} {$index < [llength $parts]} {incr index 2} {
                set values [lmap value [split [lindex $parts $index] ,] { format %.5f [expr {$value * $factor}] }]
                lset parts $index [join $values ,]
            }
            set line [join $parts \"]
        }
        lappend scaled $line
    }
    return $scaled
}

# Timing model of one corner
# The model counts the clock's source latency into every arc, so it is set to
# zero, and the SDC of these sessions has no driving cell.
# The model writer keeps the derates in the port checks but leaves them out of
# the clock-to-output arcs and clock tree delays, so every output looked 5% of
# its delay better in setup and hold than in the flat block (0.19 ns at the
# slow corner). Those tables are scaled here: early groups (with an sdf_cond,
# and the minimum tree delay) by the early derate, the others by the late one.
if {[info exists ::env(CORNER)]} {
    set_clock_latency -source 0 [all_clocks]
    set lib_file $views/${design}_$::env(CORNER).lib
    write_timing_model -library_name ${design}_$::env(CORNER) $lib_file

    set file [open $lib_file]
    set lines [split [read $file] \n]
    close $file
    set output {}
    set group {}
    set depth 0
    set counts {early 0 late 0}
    foreach line $lines {
        if {![llength $group] && ![regexp {^\s*timing\(\)\s*\{} $line]} {
            lappend output $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth > 0} continue

        set type ""
        regexp {timing_type\s*:\s*(\w+)} [join $group \n] -> type
        set side ""
        if {$type in {rising_edge falling_edge}} {
            set side [expr {[lsearch -glob $group {*sdf_cond*}] >= 0 ? "early" : "late"}]
        } elseif {$type eq "min_clock_tree_path"} {
            set side early
        } elseif {$type eq "max_clock_tree_path"} {
            set side late
        }
        if {$side ne ""} {
            set group [scale_tables $group $derate($side,cell)]
            dict incr counts $side
        }
        lappend output {*}$group
        set group {}
    }
    if {[llength $group]} {
        error "block_views: $lib_file ends inside a timing group"
    }
    if {[dict get $counts early] == 0 || [dict get $counts late] == 0} {
        error "block_views: no early or no late output arcs found in $lib_file"
    }
    set header "  /* Clock-to-output arcs and clock tree delays scaled by the derates, $derate(early,cell) early and $derate(late,cell) late. */"
    set output [linsert $output [expr {[lsearch -regexp $output {^library\s*\(}] + 1}] $header]
    set file [open $lib_file w]
    puts -nonewline $file [join $output \n]
    close $file
    puts "derated [dict get $counts early] early and [dict get $counts late] late groups of $lib_file"
}

# Constraints of one grade and mode, abstract and netlist
if {[info exists ::env(MODE)]} {
    write_sdc $views/${design}_$::env(GRADE)_$::env(MODE).sdc
    if {$::env(MODE) eq "func" && [info exists ::env(ABSTRACT)]} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
        write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
    }
}

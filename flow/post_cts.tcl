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

# Bank clocks
# The banks' hold times at DIN and ADDR (about 0.3 ns at the fast corner and up
# to 0.96 ns at the slow one) exceed the clock to output of the registers that
# launch into them, which took about 900 hold buffers in front of the banks.
# Setup into the banks has over 4 ns to spare, so each bank is clocked from a
# tree net well ahead of its own leaf, through one buffer under the bank. The
# tap is the highest net of the bank's branch that is not inverted, is driven
# within 400 um of the bank, and comes at most 0.8 ns (slow corner) ahead of
# the leaf. The tail of tree buffers that drove only the bank is removed.
estimate_parasitics -placement
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 400.0]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
set index 0
foreach bank $banks {
    set name [string map {\\ ""} [$bank getName]]
    set clock_pins [list [$bank findITerm A_CLK] [$bank findITerm B_CLK]]
    set leaf_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set box [[lindex $clock_pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]

    set net [[lindex $clock_pins 0] getNet]
    set tap $net
    set tap_arrival $leaf_arrival
    set inverted 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} break
        set cell_box [$cell getBBox]
        if {abs([$cell_box xMin] - $pin_x) + abs([$cell_box yMin] - $pin_y) > $reach} break
        set arrival [get_property [get_pins [string map {\\ ""} [$cell getName]]/[[$driver getMTerm] getName]] arrival_max_rise]
        if {!$inverted} {
            if {$arrival < $leaf_arrival - 0.8} break
            set tap $net
            set tap_arrival $arrival
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$cell findITerm A] getNet]
    }
    if {$tap eq [[lindex $clock_pins 0] getNet]} {
        puts "bank clocks: $name keeps its leaf"
        continue
    }

    set old_nets {}
    foreach pin $clock_pins {
        lappend old_nets [$pin getNet]
        $pin disconnect
        $pin connect $tap
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $name/A_CLK $name/B_CLK] \
        -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 8.0}]] \
        -buffer_name bank_clock_$index -net_name bank_clock_net_$index
    [[lindex $clock_pins 0] getNet] setSigType CLOCK

    # Tree buffers left without a load
    foreach net [lsort -unique $old_nets] {
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loads 0
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads || $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
            set upstream [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $upstream
        }
    }
    incr index
    puts [format "bank clocks: %s from %s, %.3f ns ahead of its leaf at the tap" $name [$tap getName] [expr {$leaf_arrival - $tap_arrival}]]
}

estimate_parasitics -placement
foreach bank $banks {
    set name [string map {\\ ""} [$bank getName]]
    puts [format "bank clocks: %s clock arrives at %.3f ns (slow)" $name [get_property [get_pins $name/A_CLK] arrival_max_rise]]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage_name 4_cts
source [file join [file dirname [info script]] stage_report.tcl]

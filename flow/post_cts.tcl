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
# A bank's clock to DOUT is 5.61 ns derated at the slow corner, so its read
# meets the capture registers under it at 6.009 ns only when the bank is
# clocked ahead of them. The same advance covers the banks' hold of up to 1.03
# ns at DIN and ADDR, and setup into the banks keeps over 3 ns. Each bank is
# therefore taken off its leaf and fed through one buffer under the bank from
# the nearest ungated tree net that arrives 0.8 to 1.2 ns (slow corner) before
# the mean clock of its slice's capture registers, has room under the fanout
# limit of 8 and a driver of size 4 or more, since a small leaf buffer slowed
# by the extra wire gave up to 0.55 ns of its advance. Where the tree has no
# such net within 400 um, the window widens by 0.3 ns each way, the reach
# doubles, and the net nearest the window's middle in arrival is taken. Hold repair pads what the advance leaves of the banks' hold. The
# tail of tree buffers that drove only the bank is removed.
estimate_parasitics -placement
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 400.0]
set earliest 1.2
set latest 0.8
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}

# A net that reaches the clock port through buffers alone, so that a bank
# never hangs below a clock gate and misses edges
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Tree nets driven by a buffer, with their arrival, driver place and loads
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![regexp {^sg13g2_buf_(4|8|16)$} [[$cell getMaster] getName]]} continue
    if {![ungated $net]} continue
    set cell_box [$cell getBBox]
    set arrival [get_property [get_pins [string map {\\ ""} [$cell getName]]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend tree_nets [list $net $arrival [$cell_box xMin] [$cell_box yMin] $loads]
}

# The tree net with room whose arrival lies in a window: the nearest, or with
# a target arrival, the one whose arrival and wire to the bank (0.5 ps/um)
# come closest to it
proc find_tap {tree_nets pin_x pin_y early late reach {target ""}} {
    set tap NULL
    set tap_arrival 0.0
    set best_distance 0
    set best_score 0.0
    foreach entry $tree_nets {
        lassign $entry net arrival x y loads
        if {$loads >= 7 || $arrival < $early || $arrival > $late} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $reach} continue
        if {$target eq ""} {
            set score $distance
        } else {
            set score [expr {abs($arrival + 0.0005 * [ord::dbu_to_microns $distance] - $target)}]
        }
        if {$tap eq "NULL" || $score < $best_score} {
            set tap $net
            set tap_arrival $arrival
            set best_distance $distance
            set best_score $score
        }
    }
    return [list $tap $tap_arrival $best_distance]
}

set index 0
foreach bank $banks {
    set name [string map {\\ ""} [$bank getName]]
    set clock_pins [list [$bank findITerm A_CLK] [$bank findITerm B_CLK]]
    set box [[lindex $clock_pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
    set slice [regsub {\.u_bank\.u_sram$} $name ""]
    set arrivals {}
    foreach pin [get_pins -quiet "[string map {[ \\[ ] \\]} $slice].capture_word*/CLK"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
        puts "bank clocks: $name has no capture registers, keeps its leaf"
        continue
    }
    set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    lassign [find_tap $tree_nets $pin_x $pin_y [expr {$capture - $earliest}] [expr {$capture - $latest}] $reach] \
        tap tap_arrival best_distance
    if {$tap eq "NULL"} {
        lassign [find_tap $tree_nets $pin_x $pin_y [expr {$capture - $earliest - 0.3}] [expr {$capture - $latest + 0.3}] \
            [expr {2 * $reach}] [expr {$capture - ($earliest + $latest) / 2.0}]] tap tap_arrival best_distance
        if {$tap ne "NULL"} {
            puts "bank clocks: $name takes a net outside its window"
        }
    }
    if {$tap eq "NULL"} {
        puts "bank clocks: $name found no tree net in its window, keeps its leaf"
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
    foreach entry_index [lsearch -all -index 0 $tree_nets $tap] {
        lset tree_nets $entry_index 4 [expr {[lindex $tree_nets $entry_index 4] + 1}]
    }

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
            set tree_nets [lsearch -all -inline -not -index 0 $tree_nets $net]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $upstream
        }
    }
    incr index
    puts [format "bank clocks: %s from %s at %.3f ns, %.0f um away, capture registers at %.3f ns" $name [$tap getName] \
        $tap_arrival [ord::dbu_to_microns $best_distance] $capture]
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

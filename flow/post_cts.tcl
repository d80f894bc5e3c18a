# Constraints on the built tree, bank clock taps, tree buffer sizes, input delay cells, setup repair and the tree report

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
set block [ord::get_db_block]
set db [ord::get_db]

proc plain {name} {
    string map {\\ ""} $name
}

proc pattern {name} {
    string map {[ \\[ ] \\]} [plain $name]
}

# Late rising clock arrival at a pin in one corner, of clk_core or, for the
# ring interface's branch gate, clk_ring
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk_(core|ring) \^\) r [-0-9.]+:([-0-9.]+)} $text -> - late]} {
        error "clock arrival: no rising clock arrival at [get_full_name $pin] in corner $corner"
    }
    return $late
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# Bank clocks
# A bank's clock to DOUT is 5.61 ns derated at the slow corner, so its read
# meets the capture registers under it at 6.009 ns only when A_CLK comes 0.8
# to 1.2 ns (slow corner) before their mean clock. The write port needs the
# same kind of lead for another reason: B_DIN and B_ADDR ask up to 1.2 ns of
# hold at slow, which the write registers' clock to Q covers only when B_CLK
# comes 1.05 to 1.2 ns before their mean clock, and B_WEN keeps over 3 ns of
# setup. Both pins hang from an ungated tree net with room under the fanout
# limit of 8 and a driver of size 4 or more, A_CLK on B_CLK's buffer when
# that lands it in its window and through its own buffers otherwise. The
# two may lie at most 0.4 ns apart, because the SRAM has no timing arc between
# its clocks, and the tree report flags a bank that does not.
set bank_reach [ord::microns_to_dbu 2500.0]
set bank_stub [ord::microns_to_dbu 250.0]
set bank_windows {A_CLK {capture 0.8 1.2 1.0} B_CLK {write 1.05 1.2 1.125}}
set bank_pin_spread 0.4

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}

# A net that reaches clk_core through buffers and inverters alone, with an
# even count of inverters, so that a bank never hangs below a clock gate and
# misses edges, nor takes the falling edge. The tree builder uses inverter
# pairs in some runs.
proc ungated {net} {
    set inverters 0
    while {![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
            return 0
        }
        if {$kind eq "inv"} {
            incr inverters
        }
        set net [[$driver findITerm A] getNet]
    }
    expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core" && $inverters % 2 == 0}
}

# Tree nets driven by a buffer or inverter, with their arrival, driver place and loads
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
    if {![regexp {^sg13g2_(buf|inv)_(4|8|16)$} [[$cell getMaster] getName]]} continue
    if {![ungated $net]} continue
    set box [$cell getBBox]
    set arrival [get_property [get_pins [plain [$cell getName]]/[[$driver getMTerm] getName]] arrival_max_rise]
    dict set tree_nets [$net getName] [list $net $arrival [$box xMin] [$box yMin] $loads]
}

# Candidate taps for a clock pin, best first: the tree nets whose arrival,
# plus the buffers and the wire to the bank, comes closest to the target, with
# shorter wires preferred. The estimate (0.1 ns and 0.32 ps/um at slow, read
# off trial runs) only orders the candidates, since each is timed once it is
# connected.
proc tap_candidates {tree_nets pin_x pin_y target late reach} {
    set ranked {}
    dict for {name entry} $tree_nets {
        lassign $entry net arrival x y loads
        if {$loads >= 8} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $reach} continue
        set microns [ord::dbu_to_microns $distance]
        set estimate [expr {$arrival + 0.1 + 0.00032 * $microns}]
        if {$estimate > $late + 0.3} continue
        lappend ranked [list [expr {abs($estimate - $target) + 0.0001 * $microns}] $name $distance]
    }
    lrange [lsort -real -index 0 $ranked] 0 9
}

# A bank's clock pins hang from a shared source: the tap itself for a tap up
# to 250 um away, or else a trunk of buffers from the tap's driver towards
# the bank, one every 800 um or less, so that the tap's other sinks see a short
# stub and keep their arrival and the slew stays low on the long wire. Under
# the bank B_CLK gets a chain of buffers, each of which adds about 0.08 ns,
# and the chain's length sets the pin's arrival. The trunk buffers are of size
# 8, since the power of size 16 on eight trunks was about 0.2 mW more.
proc bank_trunk {block tap tap_location bank_location name} {
    lassign $tap_location tap_x tap_y
    lassign $bank_location bank_x bank_y
    set length [expr {abs($bank_x - $tap_x) + abs($bank_y - $tap_y)}]
    set stages [expr {max(1, int(ceil($length / 800.0)))}]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set net $tap
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $master ${name}_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$stage]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        set x [expr {$tap_x + ($bank_x - $tap_x) * $stage / double($stages)}]
        set y [expr {$tap_y + ($bank_y - $tap_y) * $stage / double($stages)}]
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
    }
    return $net
}

proc drop_trunk {net tap} {
    while {$net ne $tap} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# A chain of buffers from the source to one clock pin, timed at slow
proc bank_chain {iterm source location length name} {
    set pin_name [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    $iterm connect $source
    lassign $location x y
    for {set stage 0} {$stage < $length} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin_name] -location [list $x [expr {$y - 4.0 * $stage}]] \
            -buffer_name ${name}_$stage -net_name ${name}_net_$stage
        [$iterm getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
    clock_arrival [get_pins $pin_name] slow
}

proc drop_chain {iterm source} {
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne $source} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# The shortest chain from the source that lands in the window, or the one
# closest to the target. Chains grow until one passes the window.
proc fit_chain {iterm source location early late target name} {
    set best ""
    for {set length 1} {$length <= 5} {incr length} {
        set arrival [bank_chain $iterm $source $location $length $name]
        if {$arrival >= $early && $arrival <= $late} {
            return [list 1 $length $arrival]
        }
        drop_chain $iterm $source
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $length $arrival]
        }
        if {$arrival > $late} break
    }
    return [list 0 {*}$best]
}

set bank_taps {}
foreach bank $banks {
    set name [plain [$bank getName]]
    set slice [regsub {\.u_bank\.u_sram$} $name ""]
    set reference [dict create \
        capture [get_pins -quiet "[pattern $slice].capture_word*/CLK"] \
        write [get_pins -quiet "[pattern $slice].write_*/CLK"]]
    if {![llength [dict get $reference capture]] || ![llength [dict get $reference write]]} {
        puts "bank clocks: $name lacks capture or write registers, keeps its leaves"
        continue
    }
    set windows {}
    dict for {pin_name window} $bank_windows {
        lassign $window kind nearest farthest aim
        set mean [mean_arrival [dict get $reference $kind] slow]
        dict set windows $pin_name [list [expr {$mean - $farthest}] [expr {$mean - $nearest}] [expr {$mean - $aim}] $mean $kind]
    }
    set index [llength [dict keys $bank_taps]]
    set old_nets {}
    foreach pin_name {A_CLK B_CLK} {
        set iterm [$bank findITerm $pin_name]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    set box [[$bank findITerm B_CLK] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
    set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 8.0}]]

    # Source and B_CLK first, whose window is the earlier one
    lassign [dict get $windows B_CLK] early late target
    set b_pin [$bank findITerm B_CLK]
    set tried {}
    set found 0
    foreach candidate [tap_candidates $tree_nets $pin_x $pin_y $target $late $bank_reach] {
        lassign $candidate - tap_name distance
        lassign [dict get $tree_nets $tap_name] tap - tap_x tap_y
        set source $tap
        if {$distance > $bank_stub} {
            set source [bank_trunk $block $tap [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] $location bank_trunk_$index]
        }
        lassign [fit_chain $b_pin $source $location $early $late $target bank_write_clock_$index] found length arrival
        if {$found} break
        lappend tried [list [expr {abs($arrival - $target)}] $tap_name $distance $length]
        if {$source ne $tap} {
            drop_trunk $source $tap
        }
    }
    if {!$found} {
        if {![llength $tried]} {
            puts "bank clocks: $name found no tree net within reach, keeps its leaves"
            foreach pin_name {A_CLK B_CLK} old_net $old_nets {
                [$bank findITerm $pin_name] connect $old_net
            }
            continue
        }
        lassign [lindex [lsort -real -index 0 $tried] 0] - tap_name distance length
        lassign [dict get $tree_nets $tap_name] tap - tap_x tap_y
        set source $tap
        if {$distance > $bank_stub} {
            set source [bank_trunk $block $tap [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] $location bank_trunk_$index]
        }
        set arrival [bank_chain $b_pin $source $location $length bank_write_clock_$index]
        puts "bank clocks: $name/B_CLK lands outside its window"
    }
    set entry [dict get $tree_nets $tap_name]
    lset entry 4 [expr {[lindex $entry 4] + 1}]
    dict set tree_nets $tap_name $entry
    dict set bank_taps $name B_CLK [list $tap_name $distance $length $arrival $location]

    # A_CLK from the same source
    lassign [dict get $windows A_CLK] early late target
    set box [[$bank findITerm A_CLK] getBBox]
    set a_location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [lindex $location 1]]
    # A_CLK shares B_CLK's last buffer when that lands it in its own window,
    # which saves a chain under the bank; else it gets a chain of its own.
    # A's load makes B a little later, so both are timed again.
    set a_pin [$bank findITerm A_CLK]
    $a_pin connect [$b_pin getNet]
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $name/A_CLK] slow]
    set b_arrival [clock_arrival [get_pins $name/B_CLK] slow]
    lassign [dict get $windows B_CLK] b_early b_late
    set found [expr {$arrival >= $early && $arrival <= $late && $b_arrival >= $b_early && $b_arrival <= $b_late}]
    set length 0
    if {$found} {
        dict set bank_taps $name B_CLK [lreplace [dict get $bank_taps $name B_CLK] 3 3 $b_arrival]
    } else {
        $a_pin disconnect
        estimate_parasitics -placement
        if {$source eq $tap} {
            set entry [dict get $tree_nets $tap_name]
            lset entry 4 [expr {[lindex $entry 4] + 1}]
            dict set tree_nets $tap_name $entry
        }
        lassign [fit_chain $a_pin $source $a_location $early $late $target bank_read_clock_$index] found length arrival
        if {!$found} {
            set arrival [bank_chain $a_pin $source $a_location $length bank_read_clock_$index]
            puts "bank clocks: $name/A_CLK lands outside its window"
        }
    }
    dict set bank_taps $name A_CLK [list $tap_name $distance $length $arrival $a_location]
    dict set bank_taps $name reference $reference
    foreach pin_name {A_CLK B_CLK} {
        lassign [dict get $bank_taps $name $pin_name] tap_name distance length arrival
        lassign [dict get $windows $pin_name] - - - mean kind
        puts [format "bank clocks: %s/%s from %s, %.0f um away, %d buffers under the bank, at %.3f ns, %.3f ns ahead of the %s registers (slow)" \
            $name $pin_name $tap_name [ord::dbu_to_microns $distance] $length $arrival [expr {$mean - $arrival}] $kind]
    }

    # Tree buffers left without a load
    foreach net [lsort -unique $old_nets] {
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loads 0
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                } else {
                    incr loads
                }
            }
            if {$loads || $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
            set upstream [[$driver findITerm A] getNet]
            dict unset tree_nets [$net getName]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $upstream
        }
    }
}

# Tree buffer sizes
# The tree builder sizes its buffers for the slew on the longest wires, and
# many of them drive one gate or a short net with a size 8 or 16 buffer, whose
# own power is two to four times that of a size 4. From the root down, each
# tree buffer is taken down a size at a time while its output at slow stays
# within 20 ps of its arrival on the built tree and its slew under 0.12 ns.
# Only the buffer's own output is held, so the pins below it can move further
# through the slower slew (65 ps at the flops of one buffer in a trial at
# 20 ps), and the tree report and sign-off judge the result. The banks take
# their taps first, because a tap needs a driver of size 4 or more: resized
# before them, the tree left two banks to taps about 870 um away.
set tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set size_shift 0.02
set size_slew 0.12
set tree_order {}
set nets [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_ring] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf_|inv_|slgcp)} [[$inst getMaster] getName]]} continue
        if {[string match clkbuf_* [$inst getName]]} {
            lappend tree_order $inst
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
set first_arrival {}
foreach inst $tree_order {
    if {[lsearch $tree_sizes [[$inst getMaster] getName]] < 0} continue
    set name [plain [$inst getName]]
    dict set first_arrival $name [get_property [get_pins $name/X] arrival_max_rise]
}
set resized {}
foreach inst $tree_order {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set index [lsearch $tree_sizes $master]
    if {$index <= 0} continue
    set output [get_pins $name/X]
    set arrival [dict get $first_arrival $name]
    set kept $master
    for {set smaller [expr {$index - 1}]} {$smaller >= 0} {incr smaller -1} {
        replace_cell [get_cells $name] [lindex $tree_sizes $smaller]
        if {abs([get_property $output arrival_max_rise] - $arrival) > $size_shift
            || [get_property $output slew_max_rise] > $size_slew} break
        set kept [lindex $tree_sizes $smaller]
    }
    replace_cell [get_cells $name] $kept
    if {$kept ne $master} {
        dict incr resized "$master to $kept"
    }
}
dict for {change count} $resized {
    puts "tree buffer sizes: $count from $change"
}

# Trim
# Trunks on the upper tree nets slow every sink below them a little, so the
# registers' mean clocks move while the banks are connected. Each pin is timed
# again against its window and its chain under the bank is lengthened or
# shortened by a buffer at a time.
dict for {name taps} $bank_taps {
    set reference [dict get $taps reference]
    dict for {pin_name window} $bank_windows {
        lassign $window kind nearest farthest
        set mean [mean_arrival [dict get $reference $kind] slow]
        set pin [get_pins $name/$pin_name]
        set iterm [sta::sta_to_db_pin $pin]
        for {set step 0} {$step < 3} {incr step} {
            set arrival [clock_arrival $pin slow]
            if {$arrival < $mean - $farthest} {
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $name/$pin_name] -location [lindex [dict get $taps $pin_name] 4] \
                    -buffer_name bank_trim_clock -net_name bank_trim_clock_net
                [$iterm getNet] setSigType CLOCK
            } elseif {$arrival > $mean - $nearest} {
                set net [$iterm getNet]
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                # A chain shared by the bank's two pins is shortened for both.
                set loads [lsearch -all -inline -not [lmap other [$net getITerms] {$other getInst}] $driver]
                if {![regexp {^bank_(read|write|trim)_clock} [$driver getName]]
                    || [llength [lsort -unique [concat [list [$iterm getInst]] $loads]]] != 1 || [llength $loads] > 2} break
                set upstream [[$driver findITerm A] getNet]
                set moved [lsearch -all -inline -not [$net getITerms] [$driver findITerm X]]
                foreach other $moved {
                    $other disconnect
                }
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                foreach other $moved {
                    $other connect $upstream
                }
            } else {
                break
            }
            estimate_parasitics -placement
        }
    }
}
global_connect

# Report valid registers
# Their own gate clocks them about 0.1 ns ahead of the report's data
# registers, which read report_ready beside them. The gate's clock pin is fed
# through a buffer at a time until they come within 0.03 ns of the data
# registers, so that the port's valid and data registers are clocked together.
set valid_gate [get_pins -quiet u_report.u_valid_gate.u_cell/CLK]
if {[llength $valid_gate]} {
    estimate_parasitics -placement
    set data_mean [mean_arrival [get_pins u_report.report_data*/CLK] slow]
    for {set step 0} {$step < 3} {incr step} {
        set valid_mean [mean_arrival [get_pins {u_report.report_valid*/CLK u_report.verdict_taken*/CLK u_report.stage_valid*/CLK}] slow]
        puts [format "report valid clocks: %.3f ns against the data registers' %.3f ns (slow)" $valid_mean $data_mean]
        if {$valid_mean >= $data_mean - 0.03} break
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list u_report.u_valid_gate.u_cell/CLK] \
            -buffer_name report_valid_clock_$step -net_name report_valid_clock_net_$step
        [[sta::sta_to_db_pin [get_pins u_report.u_valid_gate.u_cell/CLK]] getNet] setSigType CLOCK
        estimate_parasitics -placement
    }
}

# Beat and Ipatov pin buffers
# These inputs keep a minimum input delay of 0 ns, so their hold is paid in
# the pin buffer: each becomes the fastest of the cells below that meets hold
# with the repair margin and 0.2 ns more on this tree, as long as its setup
# slack stays above the floor. The 0.2 ns covers what global routing takes:
# on its estimates the ingress registers' clock comes later against the mean
# and the pins' long wires get repeaters, which cost up to 0.25 ns of hold in
# a trial run. Where even the slowest cell falls short, repair adds the rest
# behind it. beat_valid keeps its buffer, because its setup slack is the
# smallest.
set pin_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set pin_hold_goal [expr {$::env(HOLD_SLACK_MARGIN) + 0.2}]
set pin_setup_floor 0.45
set pin_choices {}
set pin_cell_count {}
foreach port [get_ports {beat_data[*] ipatov_index[*] ipatov_amplitude[*]}] {
    set port_name [get_full_name $port]
    set iterms [[[$block findBTerm $port_name] getNet] getITerms]
    set buffer [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![$buffer isDoNotTouch]} {
        puts "pin delay cells: $port_name has no pin buffer"
        continue
    }
    set output [get_pins [plain [$buffer getName]]/X]
    set kept ""
    $buffer setDoNotTouch 0
    foreach cell $pin_cells {
        $buffer swapMaster [$db findMaster $cell]
        set hold [get_property $output slack_min]
        set setup [get_property $output slack_max]
        if {$setup < $pin_setup_floor && $kept ne ""} break
        set kept [list $cell $hold $setup]
        if {$hold >= $pin_hold_goal} break
    }
    $buffer swapMaster [$db findMaster [lindex $kept 0]]
    $buffer setDoNotTouch 1
    dict set pin_choices $port_name $kept
    dict incr pin_cell_count [lindex $kept 0]
}
estimate_parasitics -placement
dict for {cell count} $pin_cell_count {
    puts "pin delay cells: $count $cell"
}
dict for {port_name kept} $pin_choices {
    lassign $kept cell hold setup
    puts [format "pin delay cells: %-22s %-22s hold %.3f setup %.3f" $port_name $cell $hold $setup]
}

# Setup repair
# Hold waits for the global routes (post_grt.tcl), because on placement
# estimates it padded ends that met hold once routed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Tree report
# Each bank's clock pins at both corners against the mean clock of their
# slice's capture and write registers, and each branch gate against the gates
# it feeds. A branch gate's own clock pin may lead the gates below it by about
# 0.6 ns at most, or the enables into it lose the time of its OR.
estimate_parasitics -placement
set clock_report [open $::env(REPORTS_DIR)/4_cts_clocks.txt w]
proc tree_report {channel line} {
    puts $line
    puts $channel $line
}
tree_report $clock_report [format "%-38s %-6s %7s %7s %8s %7s %7s %7s %6s  %s" \
    "bank clocks (ns)" corner A_CLK B_CLK capture write A_ahead B_ahead B-A outside]
dict for {name taps} $bank_taps {
    set reference [dict get $taps reference]
    foreach corner {slow fast} {
        set a_clock [clock_arrival [get_pins $name/A_CLK] $corner]
        set b_clock [clock_arrival [get_pins $name/B_CLK] $corner]
        set capture [mean_arrival [dict get $reference capture] $corner]
        set write [mean_arrival [dict get $reference write] $corner]
        set a_ahead [expr {$capture - $a_clock}]
        set b_ahead [expr {$write - $b_clock}]

        # Windows and spread are set at the slow corner
        set outside {}
        if {$corner eq "slow"} {
            lassign [dict get $bank_windows A_CLK] - nearest farthest
            if {$a_ahead < $nearest || $a_ahead > $farthest} {
                lappend outside A_CLK
            }
            lassign [dict get $bank_windows B_CLK] - nearest farthest
            if {$b_ahead < $nearest || $b_ahead > $farthest} {
                lappend outside B_CLK
            }
            if {abs($b_clock - $a_clock) > $bank_pin_spread} {
                lappend outside spread
            }
        }
        tree_report $clock_report [format "%-38s %-6s %7.3f %7.3f %8.3f %7.3f %7.3f %7.3f %6.3f  %s" $name $corner \
            $a_clock $b_clock $capture $write $a_ahead $b_ahead [expr {$b_clock - $a_clock}] [join $outside {, }]]
    }
}

# The gates below a branch gate, through the tree's buffers and inverters
proc gates_below {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match *lgcp* $master]} {
                lappend found $inst
            }
        }
    }
    return $found
}

set branch_gates {}
foreach inst [$block getInsts] {
    if {[string match *u_branch_gate* [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]} {
        lappend branch_gates $inst
    }
}
if {![llength $branch_gates]} {
    tree_report $clock_report "branch gates: none in the netlist"
} else {
    tree_report $clock_report [format "%-46s %-6s %7s %6s %7s %7s %7s" \
        "branch gates (ns)" corner branch gates nearest mean lead]
}
foreach gate $branch_gates {
    set name [plain [$gate getName]]
    set lower [gates_below $gate]
    if {![llength $lower]} {
        tree_report $clock_report "branch gates: $name feeds no clock gate"
        continue
    }
    set lower_pins [lmap inst $lower { get_pins [plain [$inst getName]]/CLK }]
    foreach corner {slow fast} {
        set branch [clock_arrival [get_pins $name/CLK] $corner]
        set arrivals [lmap pin $lower_pins { clock_arrival $pin $corner }]
        set nearest [tcl::mathfunc::min {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        tree_report $clock_report [format "%-46s %-6s %7.3f %6d %7.3f %7.3f %7.3f" $name $corner \
            $branch [llength $arrivals] $nearest $mean [expr {$mean - $branch}]]
    }
}
close $clock_report

set stage_name 4_cts
source [file join [file dirname [info script]] stage_report.tcl]

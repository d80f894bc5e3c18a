# Repeaters away from their pins, and the scan_en tree

# A repeater is a buffer, inverter or delay cell. It counts as away when its
# centre lies more than 20 um (Manhattan) from the middle of the bounding box
# of the other pins on its nets, and as stranded when it lies more than 20 um
# outside that box. A buffer that drives part of a long net is often away but
# never stranded.
proc ::repeater_report {} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu 20.0]
    set repeaters 0
    set away {}
    set stranded 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
        incr repeaters
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set box [[$other getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        set left [tcl::mathfunc::min {*}$xs]
        set right [tcl::mathfunc::max {*}$xs]
        set bottom [tcl::mathfunc::min {*}$ys]
        set top [tcl::mathfunc::max {*}$ys]
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($cx - ($left + $right) / 2) + abs($cy - ($bottom + $top) / 2)}]
        set outside [expr {max(0, $left - $cx, $cx - $right) + max(0, $bottom - $cy, $cy - $top)}]
        if {$outside > $limit} {
            incr stranded
        }
        if {$distance > $limit} {
            lappend away [list [ord::dbu_to_microns $distance] [$inst getName]]
        }
    }
    set away [lsort -real -decreasing -index 0 $away]
    set farthest [expr {[llength $away] ? [lindex $away 0 0] : 0.0}]
    puts [format "summary: repeaters %d away_20um %d farthest_um %.1f stranded_20um %d" $repeaters [llength $away] $farthest $stranded]
    foreach entry [lrange $away 0 4] {
        puts [format "away: %8.1f um  %s" {*}$entry]
    }

    # scan_en tree, level by level from the port
    set net [[$block findBTerm scan_en] getNet]
    set level 0
    set buffers 0
    set sinks 0
    set widest 0
    set nets [list $net]
    while {[llength $nets]} {
        incr level
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    incr sinks
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
    }
    puts "summary: scan_en buffers $buffers levels $level sinks $sinks max_fanout $widest"
}

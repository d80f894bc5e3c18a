# Fill back and start cells released after the functional ECO

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(HELD_FILE)

# Spans of the new cells
# Every start cell is still locked here, so the placed ones are the ECO's.
set spans {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Released start cells
foreach name $eco_locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Start fill back under its own name wherever no cell stands now, so that the
# fill stage only fills the gaps around the new cells
set restored 0
set left_out 0
foreach entry $eco_fill {
    lassign $entry name master x y orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set covered 0
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        incr left_out
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
            $iterm connect [$block findNet VDD]
        } elseif {$type eq "GROUND"} {
            $iterm connect [$block findNet VSS]
        }
    }
    incr restored
}
puts "eco fill: $restored start fill cells back in place, $left_out covered by new cells"
set report [open $::env(REPORT_FILE) w]
puts $report "fill: restored $restored removed $left_out"
close $report

write_db $::env(OUTPUT_DB)

# Shared tie cells along the banks' pin edges, before global placement

set block [ord::get_db_block]
set db [ord::get_db]
set tie_fanout 8
set tie_master(low) [$db findMaster sg13g2_tielo]
set tie_master(high) [$db findMaster sg13g2_tiehi]
set tie_pin(low) L_LO
set tie_pin(high) L_HI

# Constant value of a net
# The floorplan's tie repair gives every constant pin a tie of its own, and a
# tie may still stand behind buffers, so the driver is followed up through
# buffers to the tie.
proc constant_level {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        switch -- [$master getName] {
            sg13g2_tielo { return low }
            sg13g2_tiehi { return high }
        }
        set input [[$driver getInst] findITerm A]
        if {![string match sg13g2_buf_* [$master getName]] || $input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Cells left without a load
# A tie or buffer whose output no longer reaches a pin goes, and so does the
# buffer chain above it back to its tie.
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL"} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
            return $removed
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set above [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    return $removed
}

# Row under a bank
# The ties stand in the highest row that lies wholly below the bank's halo and
# spans the bank, which is the top row of the slice's capture strip.
proc row_below {block bank halo} {
    set box [$bank getBBox]
    set limit [expr {[$box yMin] - $halo}]
    set best NULL
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] > $limit || [$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {$best eq "NULL" || [$row_box yMin] > [[$best getBBox] yMin]} {
            set best $row
        }
    }
    if {$best eq "NULL"} {
        error "bank ties: no row spans [$bank getName] below its halo"
    }
    return $best
}

# Free place nearest to x in a row
# Sites already taken by the bank's other ties are skipped, looking right and
# left in turn within the bank's width.
proc free_site {row x width left right taken_name} {
    upvar 1 $taken_name taken
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + round(double($x - $origin) / $site) * $site}]
    for {set step 0} {$step < 4096} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$candidate < $left || $candidate + $width > $right} continue
            set free 1
            foreach span $taken {
                lassign $span x1 x2
                if {$candidate < $x2 && $candidate + $width > $x1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend taken [list $candidate [expr {$candidate + $width}]]
                return $candidate
            }
        }
    }
    error "bank ties: no free site in row [$row getName]"
}

source $::env(FLOORPLAN_SETTINGS)
set halo [ord::microns_to_dbu $floorplan_halo]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan_macro} {
        lappend banks $inst
    }
}

set total_pins 0
set total_ties 0
set total_removed 0
foreach bank $banks {
    set name [string map {\\ ""} [$bank getName]]
    if {![regexp {\[(\d+)\]} $name -> phase]} {
        error "bank ties: no phase index in $name"
    }

    # Constant pins by value, along the edge
    set pins(low) {}
    set pins(high) {}
    foreach iterm [$bank getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set level [constant_level $net]
        if {$level eq ""} continue
        set box [$iterm getBBox]
        lappend pins($level) [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    }

    # One tie for each run of eight pins of a value
    set row [row_below $block $bank $halo]
    set orient [$row getOrient]
    set row_y [lindex [$row getOrigin] 1]
    set bank_box [$bank getBBox]
    set taken {}
    set old_nets {}
    set counts {}
    foreach level {low high} {
        set ordered [lsort -integer -index 1 $pins($level)]
        set master $tie_master($level)
        set ties 0
        for {set start 0} {$start < [llength $ordered]} {incr start $tie_fanout} {
            set group [lrange $ordered $start [expr {$start + $tie_fanout - 1}]]
            set tie_name bank_tie_${phase}_${level}_$ties
            set tie [odb::dbInst_create $block $master $tie_name]
            set net [odb::dbNet_create $block ${tie_name}_net]
            [$tie findITerm $tie_pin($level)] connect $net
            set xs {}
            foreach pin $group {
                lassign $pin iterm x
                lappend old_nets [[$iterm getNet] getName]
                $iterm disconnect
                $iterm connect $net
                lappend xs $x
            }

            # The tie goes under the middle of its pins
            set xs [lsort -integer $xs]
            set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2 - [$master getWidth] / 2}]
            set x [free_site $row $middle [$master getWidth] [$bank_box xMin] [$bank_box xMax] taken]
            $tie setOrient $orient
            $tie setLocation $x $row_y
            $tie setPlacementStatus LOCKED

            # Later repair splits ties that serve several pins, so both stay
            # as built.
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr ties
        }
        lappend counts [llength $ordered] $ties
        incr total_pins [llength $ordered]
        incr total_ties $ties
    }

    # The one-per-pin ties that are left without a load
    set removed 0
    foreach net_name [lsort -unique $old_nets] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            incr removed [remove_unloaded $net]
        }
    }
    incr total_removed $removed
    lassign $counts low_pins low_ties high_pins high_ties
    puts [format "bank ties: bank %d, %d low pins on %d ties and %d high pins on %d ties, at y %.2f um, %d cells removed" \
        $phase $low_pins $low_ties $high_pins $high_ties [ord::dbu_to_microns $row_y] $removed]
}
puts "bank ties: $total_pins constant bank pins on $total_ties ties, $total_removed ties and buffers removed"

# Spare cells for metal-only changes, placed among each unit's cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# One set of spares
# Each input is held by a tie of the set, low or high, and each tie drives
# exactly eight inputs, the kit's fanout limit. A change in metal cuts an
# input from its tie and wires it to the new logic.
set spare_set {
    sg13g2_inv_2   {A low}
    sg13g2_inv_2   {A low}
    sg13g2_buf_2   {A low}
    sg13g2_nand2_2 {A high B high}
    sg13g2_nand2_2 {A high B high}
    sg13g2_nor2_2  {A low B low}
    sg13g2_nor2_2  {A low B low}
    sg13g2_xor2_1  {A high B high}
    sg13g2_mux2_1  {A0 high A1 high S low}
}
set tie_masters [list low [$db findMaster sg13g2_tielo] high [$db findMaster sg13g2_tiehi]]

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set set_area 0.0
set set_width 0
foreach {name pins} $spare_set {
    set master [$db findMaster $name]
    set set_area [expr {$set_area + [master_area $master]}]
    incr set_width [$master getWidth]
}
foreach {level master} $tie_masters {
    set set_area [expr {$set_area + [master_area $master]}]
    incr set_width [$master getWidth]
}

# Groups and their cells
# Every slice, the ring interface and the ingress have a region, and the
# detector and the STS generator share one. The report, the readback and the
# core control have none and sit in the bottom band by their ports.
proc region_boxes {block name} {
    set boxes {}
    foreach box [[$block findRegion $name] getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

set groups {}
foreach phase {0 1 2 3 4 5 6 7} {
    lappend groups slice_$phase
    set cells(slice_$phase) [[$block findGroup slice_$phase] getInsts]
    set boxes(slice_$phase) [region_boxes $block slice_$phase]
}
foreach {group pattern} {detector {^u_detector[./]} sts_gen {^u_sts_gen[./]}} {
    lappend groups $group
    set cells($group) {}
    foreach inst [[$block findGroup backend] getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend cells($group) $inst
        }
    }
    set boxes($group) [region_boxes $block backend]
}
foreach group {ring ingress} {
    lappend groups $group
    set cells($group) [[$block findGroup $group] getInsts]
    set boxes($group) [region_boxes $block $group]
}
foreach {group pattern} {report {^u_report[./]} readback {^u_readback[./]} core_ctrl {^u_core_ctrl[./]}} {
    lappend groups $group
    set cells($group) {}
    set boxes($group) [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach {group pattern} {report {^u_report[./]} readback {^u_readback[./]} core_ctrl {^u_core_ctrl[./]}} {
        if {[regexp $pattern $name]} {
            lappend cells($group) $inst
        }
    }
}

# Sets in each group, by the group's cell area
set share [expr {$::env(SPARE_SHARE) / 100.0}]
foreach group $groups {
    if {![llength $cells($group)]} {
        error "spare cells: no cells for $group"
    }
    set area($group) 0.0
    foreach inst $cells($group) {
        set area($group) [expr {$area($group) + [master_area [$inst getMaster]]}]
    }
    set sets($group) [expr {max(1, round($share * $area($group) / $set_area))}]
}

# Free room
# Cell area of the global placement in bins one set wide and one row tall.
# Bins under a blockage (the banks with their halos, and the channels) are
# closed.
set bin_width $set_width
set bin_height [[[lindex [$block getRows] 0] getSite] getHeight]
set origin_x [$core xMin]
set origin_y [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $bin_width}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $bin_height}]
    set fill($column,$row) [expr {[info exists fill($column,$row)] ? $fill($column,$row) : 0}]
    set fill($column,$row) [expr {$fill($column,$row) + [$box getDX] * [$box getDY]}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set column [expr {([$box xMin] - $origin_x) / $bin_width}]} \
        {$column <= ([$box xMax] - 1 - $origin_x) / $bin_width} {incr column} {
        for {set row [expr {([$box yMin] - $origin_y) / $bin_height}]} \
            {$row <= ([$box yMax] - 1 - $origin_y) / $bin_height} {incr row} {
            set closed($column,$row) 1
        }
    }
}

# Places
# The group's cells are ordered along the longer side of their spread and cut
# into one run for each set. Each set takes the emptiest bin within two bins
# across and eight rows up or down of the middle cell of its run, so that the
# sets follow the unit's own cells and legalization moves few of them. The bin
# must lie a row inside the group's region, because legalization can push
# cells of a full row into the next one. Detailed placement then legalizes
# the sets.
proc set_places {cells count boxes} {
    foreach name {fill closed bin_width bin_height origin_x origin_y} {
        upvar 1 $name $name
    }
    set points [lmap inst $cells { $inst getLocation }]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]] x y
        set middle_column [expr {($x - $origin_x) / $bin_width}]
        set middle_row [expr {($y - $origin_y) / $bin_height}]
        set best {}
        for {set column [expr {$middle_column - 2}]} {$column <= $middle_column + 2} {incr column} {
            for {set row [expr {$middle_row - 8}]} {$row <= $middle_row + 8} {incr row} {
                if {[info exists closed($column,$row)]} continue
                set x1 [expr {$origin_x + $column * $bin_width}]
                set y1 [expr {$origin_y + $row * $bin_height}]
                set inside 0
                foreach box $boxes {
                    lassign $box box_x1 box_y1 box_x2 box_y2
                    if {$x1 - $bin_height >= $box_x1 && $y1 - $bin_height >= $box_y1
                        && $x1 + $bin_width + $bin_height <= $box_x2 && $y1 + 2 * $bin_height <= $box_y2} {
                        set inside 1
                    }
                }
                if {!$inside} continue
                set used [expr {[info exists fill($column,$row)] ? $fill($column,$row) : 0}]
                set distance [expr {abs($column - $middle_column) + abs($row - $middle_row)}]
                if {![llength $best] || $used < [lindex $best 0] || ($used == [lindex $best 0] && $distance < [lindex $best 1])} {
                    set best [list $used $distance $column $row $x1 $y1]
                }
            }
        }
        if {![llength $best]} {
            error "spare cells: no open bin near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
        }
        lassign $best used distance column row x1 y1
        set fill($column,$row) [expr {$used + $bin_width * $bin_height}]
        lappend places [list $x1 $y1]
    }
    return $places
}

# Cells, ties and their nets
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
set line "spare cells: a set is"
foreach {name pins} $spare_set {
    append line " $name"
}
append line " with a tielo and a tiehi, [format %.1f $set_area] um2"
puts $line
puts $report $line
set total_cells 0
set total_area 0.0

# A tie's net is named apart from the tie, because a Verilog netlist cannot
# hold a wire and an instance of the same name.
foreach group $groups {
    set index 0
    set tie_index 0
    set places [set_places $cells($group) $sets($group) $boxes($group)]
    for {set set_index 0} {$set_index < [llength $places]} {incr set_index} {
        lassign [lindex $places $set_index] x y
        set placed {}
        foreach {level master} $tie_masters {
            set tie [odb::dbInst_create $block $master spare_${group}_tie_$tie_index]
            set tie_net($level) [odb::dbNet_create $block spare_${group}_${level}_$set_index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    [$tie findITerm [$mterm getName]] connect $tie_net($level)
                }
            }
            lappend placed $tie
            incr tie_index
        }
        foreach {name pins} $spare_set {
            set spare [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$index]
            foreach {pin level} $pins {
                [$spare findITerm $pin] connect $tie_net($level)
            }
            lappend placed $spare
            incr index
        }
        foreach inst $placed {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr x [[$inst getMaster] getWidth]
        }
        foreach level {low high} {
            $tie_net($level) setDoNotTouch 1
        }
    }
    set group_area [expr {$sets($group) * $set_area}]
    set spots [lmap place $places { format (%.0f,%.0f) {*}[lmap value $place { ord::dbu_to_microns $value }] }]
    set line [format "spare cells: %-9s %d sets, %d cells and %d ties, %.1f um2 for %.0f um2 of cells, at %s" \
        $group $sets($group) $index $tie_index $group_area $area($group) [join $spots " "]]
    puts $line
    puts $report $line
    incr total_cells [expr {$index + $tie_index}]
    set total_area [expr {$total_area + $group_area}]
}
set line [format "spare cells: %d cells in %d groups, %.1f um2" $total_cells [llength $groups] $total_area]
puts $line
puts $report $line
close $report
global_connect

# Regions off, repeaters back to their pins, clock slew limit on

# Regions
# The slice, capture, detector and ring regions have done their work once the
# cells are placed. Cells that join no region are kept out of every region by
# the legalizer, so clock buffers would end up in the channels and gaps,
# hundreds of microns from their loads. The regions are removed before the
# tree is built.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Repeaters
# For the same reason the buffers of placement repair and of the scan_en tree
# were parked in the gaps beside the banks, up to 900 um from their pins, and
# their nets crowd the die margins. Each buffer, inverter and delay cell that
# lies more than 20 um from the middle of its pins is moved there, in a few
# passes so that chains straighten out, and the legalizer then finds the rows.
proc pin_middle {inst} {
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
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

set repeaters {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && ![$inst isFixed]} {
        lappend repeaters $inst
    }
}
set limit [ord::microns_to_dbu 20.0]
set moved {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $repeaters {
        set middle [pin_middle $inst]
        if {![llength $middle]} continue
        lassign $middle x y
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {abs([$box xMin] + $width / 2 - $x) + abs([$box yMin] + $height / 2 - $y) < $limit} continue
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        dict set moved [$inst getName] 1
    }
}
puts "pre_cts: [dict size $moved] of [llength $repeaters] repeaters moved to their pins"
detailed_placement
check_placement -verbose

# Clock slew
# Sign-off holds clock pins to 150 ps at the typical corner. The same figure
# is set here on the slow corner, which leaves room at typical.
set_max_transition 0.15 -clock_path [all_clocks]

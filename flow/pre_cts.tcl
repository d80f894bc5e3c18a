# Hold buffers of placement off, clock slew limit on

# Clock slew
# Sign-off holds clock pins to 150 ps at the typical corner. The same figure
# is set here on the slow corner, which leaves room at typical.
set_max_transition 0.15 -clock_path [all_clocks]

# Hold buffers of placement
# Placement repairs hold on ideal clocks, which cannot see that the banks are
# clocked ahead of their registers once the tree is built (post_cts.tcl). Its
# hold buffers are taken out here, and hold is repaired again on the tree.
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names]} {
    remove_buffers {*}$names
}
puts "pre_cts: [llength $names] hold buffers of placement removed"

# Branch gates
# A branch gate is a sink of the tree above it and the root of the tree to the
# gates below it. Placed at the centroid of those gates before the tree is
# built, its own tree stays short, so the branch sees the clock only its delay
# and a level or two of buffers before the lower gates, and the enables into
# it keep the time of their OR.
set block [ord::get_db_block]
set branch_gates 0
foreach inst [$block getInsts] {
    if {![string match *u_branch_gate* [$inst getName]] || ![string match *lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {!$loads} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $loads - [$master getWidth] / 2}] [expr {$sum_y / $loads - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr branch_gates
    puts [format "branch gates: %s at %.1f %.1f, centroid of %d loads" [$inst getName] \
        [ord::dbu_to_microns [expr {$sum_x / $loads}]] [ord::dbu_to_microns [expr {$sum_y / $loads}]] $loads]
}
puts "branch gates: $branch_gates placed"

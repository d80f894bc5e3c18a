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

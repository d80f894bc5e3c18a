# Checks and setup timing after global placement, slow corner, functional mode

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set block [ord::get_db_block]
set failures {}

# Constraints
# check_setup prints nothing when every endpoint and port is timed.
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock \
        -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
    puts $gaps
    lappend failures "check_setup found untimed or unclocked pins"
}

# Banks: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend failures "bank $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "bank $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "bank $name is off the manufacturing grid"
    }
    foreach other $banks {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend failures "bank $name overlaps $other_name"
        }
    }
    lappend banks [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not on a supply net"
}

# Setup timing
estimate_parasitics -placement
puts "summary: wns [format %.3f [sta::worst_slack -max]]"
puts "summary: tns [format %.3f [sta::total_negative_slack -max]]"
puts "summary: violations [sta::endpoint_violation_count max]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3

source [file join [file dirname [info script]] repeater_report.tcl]
repeater_report

source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes stdout

foreach failure $failures {
    puts "check failed: $failure"
}
if {[llength $failures]} {
    exit 1
}

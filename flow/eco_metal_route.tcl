# Routing of the changed nets only, on Metal1 to Metal3
#
# The router moves sound wires of other nets to make way, so every other
# signal net is held: its wire is detached, and its shapes stand in as special
# wires, which the router keeps to and never moves. After the route the
# special copies go and the original wires are attached again, so every other
# net keeps its wiring exactly.

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $::env(REPORT_FILE) w]

proc say {line} {
    puts $line
    puts $::report $line
}

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    lappend changed $net
}
close $file

# The layout has no metal fill, so none is to be redone on the changed layers
if {[llength [$block getFills]]} {
    error "eco route: the start has metal fill, which this stage does not redo"
}

# Held nets
set held {}
set shapes 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            # A via's origin is its box less the via's own box
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
say "eco route: [expr {[llength $held] / 2}] nets held with $shapes shapes"

# Global routing sets a gcell grid of its own, so the start's goes back after
set grid [$block getGCellGrid]
set patterns {}
for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend patterns X [$grid getGridPatternX $index]
}
for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lappend patterns Y [$grid getGridPatternY $index]
}

# Route
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$::env(ECO_ROUTE_ARGS) \
    -output_drc $::env(DRC_FILE)
if {![file exists $::env(DRC_FILE)]} {
    error "eco route: the router wrote no violation report"
}
set file [open $::env(DRC_FILE)]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
say "eco route: $violations violations after the route"

# Wires of the changed nets
foreach net $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] > 1} {
            error "eco route: [$net getName] has no wire"
        }
        continue
    }
    set layers {}
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set name [[$shape getTechVia] getName]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        dict incr layers $name
    }
    say [format "eco route: %s %.1f um, %s" [$net getName] [ord::dbu_to_microns [$wire getLength]] $layers]
}

# Start's gcell grid, and held nets back to their own wires
$grid resetGrid
foreach {axis pattern} $patterns {
    $grid addGridPattern$axis {*}$pattern
}
foreach {net wire} $held {
    odb::dbNet_destroySWires $net
    $net clearSpecial
    $wire attach $net
}
set antennas 0
foreach net $changed {
    incr antennas [check_antennas -net [$net getName]]
}
say "eco route: $antennas antenna violations on the changed nets"
set faults [source $::env(ECO_WIRING_CHECK)]
say "eco route: $faults wiring faults"
close $report
if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "eco route: the changed nets are not routed clean"
}

write_db $::env(OUTPUT_DB)

# Functional ECO on the routed database

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
source $::env(ECO_EDITS)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
source $::env(SDC_FILE)
source $::env(RC_FILE)

# Routing state
# The fill is taken out so that new cells find room, and placed again in the
# final stage.
set start_cells [llength [$block getInsts]]
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
set start_insts [$block getInsts]
foreach inst $start_insts {
    set start_place([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
    set start_net([$net getName]) 1
}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}

# scan_en and port nets are held by the flow, so a new load is joined to
# them with the hold lifted for the moment
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}
proc detach {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is not in the start database"
    }
    return $net
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Supplies of a new cell
set supply_net(POWER) [$block findNet VDD]
set supply_net(GROUND) [$block findNet VSS]
proc connect_supplies {inst} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            $iterm connect $::supply_net($type)
        }
    }
}

proc new_inst {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    connect_supplies $inst
    lappend ::new_insts $inst
    return $inst
}

# New cells and their output nets
set new_insts {}
set tie_count 0
foreach entry $eco_cells {
    lassign $entry name master
    set inst [new_inst $master $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block "${name}_[[$iterm getMTerm] getName]"]
            $iterm connect $net
            set output_net($name/[[$iterm getMTerm] getName]) $net
        }
    }
}

set scan_flop $::env(SCAN_FLOP)
set flop_insts {}
foreach entry $eco_flops {
    lassign $entry name master gate source
    set inst [new_inst $scan_flop $name]
    set net_name [regsub {\$_[A-Z0-9_]+$} $name ""]
    if {[$block findNet $net_name] ne "NULL"} {
        set net_name ${name}_Q
    }
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm Q] connect $net
    set output_net($name/Q) $net
    lappend flop_insts [list $inst $gate $source]
}

# A constant input gets a tie cell of its own, as the flow gives every tie load
proc tie_net {value owner} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set tie [new_inst $master "${owner}_tie$::tie_count"]
    incr ::tie_count
    set net [odb::dbNet_create [ord::get_db_block] "[$tie getName]_$pin"]
    [$tie findITerm $pin] connect $net
    return $net
}

proc source_net {source owner} {
    lassign $source kind name
    switch $kind {
        start { return [find_net $name] }
        new { return $::output_net($name) }
        port {
            set bterm [[ord::get_db_block] findBTerm $name]
            return [$bterm getNet]
        }
        constant { return [tie_net $name $owner] }
    }
    error "eco: source $source"
}

# Cone inputs
foreach entry $eco_connections {
    lassign $entry name pin source
    set net [source_net $source $name]
    attach [[$block findInst $name] findITerm $pin] $net
    touch $net
}
foreach entry $flop_insts {
    lassign $entry inst gate source
    set net [source_net $source [$inst getName]]
    attach [$inst findITerm D] $net
    touch $net
    [$inst findITerm RESET_B] connect [tie_net 1 [$inst getName]]
}

# Changed registers
# The old D net loses its register, and the logic that drove only it is
# removed, back to the registers and ports.
set removed {}
set dead_nets {}
foreach entry $eco_rewired {
    lassign $entry name pin source
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    detach $iterm
    attach $iterm [source_net $source $name]
    touch [$iterm getNet]
    lappend dead_nets [$old getName]
}
while {[llength $dead_nets]} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$iterm isOutputSignal] || [$input getSigType] in {POWER GROUND}} continue
            detach $iterm
            lappend dead_nets [$input getName]
            touch $input
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# Places of the new cells
# Each new cell goes to the mean place of the placed cells it connects to,
# repeated so that cells between new ones settle along their path. Clock,
# scan enable and tie nets do not pull. A new register follows its D logic
# alone, and a new cell of a unit follows the cells of that unit alone,
# because the flags have the whole cycle to cross the die to the report unit
# while their inputs come at the end of the slice's add.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_set {}
foreach inst $new_insts {
    dict set new_set [$inst getName] 1
}
proc pulls {net} {
    set name [$net getName]
    return [expr {![string match clknet* $name] && ![string match scan_en* $name] && [llength [$net getITerms]] < 40}]
}
foreach inst $new_insts {
    set neighbours($inst) {}
    set pins [$inst getITerms]
    if {[$inst findITerm SCD] ne "NULL"} {
        set pins [list [$inst findITerm D]]
    }
    set module [string range [$inst getName] 0 [string last . [$inst getName]]]
    set anywhere {}
    foreach iterm $pins {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![pulls $net]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            lappend anywhere $other_inst
            if {[string first $module [$other_inst getName]] == 0} {
                lappend neighbours($inst) $other_inst
            }
        }
    }
    if {![llength $neighbours($inst)]} {
        set neighbours($inst) $anywhere
    }
}
foreach inst $new_insts {
    set fixed_x 0.0
    set fixed_y 0.0
    set fixed 0
    foreach other $neighbours($inst) {
        if {[dict exists $new_set [$other getName]]} continue
        lassign [centre $other] x y
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed
    }
    set place($inst) [expr {$fixed ? [list [expr {$fixed_x / $fixed}] [expr {$fixed_y / $fixed}]] : {}}]
}
for {set round 0} {$round < 60} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other $neighbours($inst) {
            if {[dict exists $new_set [$other getName]]} {
                if {$place($other) eq {}} continue
                lassign $place($other) x y
            } else {
                lassign [centre $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set unplaced 0
foreach inst $new_insts {
    if {$place($inst) eq {}} {
        incr unplaced
        continue
    }
    lassign $place($inst) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
if {$unplaced} {
    error "eco: $unplaced new cells have no placed neighbour"
}

# Clock trees of the clock gates
set max_fanout 8
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
proc tree_leaves {net} {
    set leaves {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set has_sink 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                lappend stack [[output_of $inst] getNet]
            } else {
                set has_sink 1
            }
        }
        if {$has_sink} {
            lappend leaves $net
        }
    }
    return $leaves
}
proc net_centre {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc gate_clock {gate} {
    set inst [[ord::get_db_block] findInst $gate]
    if {$inst eq "NULL"} {
        error "eco: clock gate $gate is not in the start database"
    }
    return [[$inst findITerm GCLK] getNet]
}


# New leaves
# The new registers of a clock gate get a leaf buffer of their own at their
# mean place, of the tree's own kind, hung from the deepest net of the gate's
# tree that has room, nearest first. That keeps the number of buffers from
# the gate and the leaf wires short: joined to the nearest existing leaf with
# room, flags up to 430 um away broke the clock slew limit of 150 ps at the
# typical corner.
set clock_buffers 0
proc output_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]
}

# Nets of a gate's tree with their depth in buffers from the gate
proc tree_depths {net} {
    set depths [list [list $net 0]]
    for {set index 0} {$index < [llength $depths]} {incr index} {
        lassign [lindex $depths $index] net depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
            lappend depths [list [[output_of [$iterm getInst]] getNet] [expr {$depth + 1}]]
        }
    }
    return $depths
}

proc new_leaf {gate insts limit} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $insts])}]
    set y [expr {int($sum_y / [llength $insts])}]

    # Deepest net with room that drives buffers, nearest first
    set parent NULL
    set best {}
    set master {}
    foreach entry [tree_depths [gate_clock $gate]] {
        lassign $entry net depth
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {![llength $buffers] || [sinks $net] >= $limit} continue
        lassign [net_centre $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq {} || $depth > [lindex $best 0] || ($depth == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $depth $distance]
            set parent $net
            set master [[[lindex $buffers 0] getMaster] getName]
        }
    }
    if {$parent eq "NULL"} {
        error "eco: no net under $gate has room for a new leaf"
    }
    set buffer [new_inst $master "clkbuf_eco_$::clock_buffers"]
    set leaf [odb::dbNet_create [ord::get_db_block] "clknet_eco_$::clock_buffers"]
    $leaf setSigType CLOCK
    incr ::clock_buffers
    attach [$buffer findITerm A] $parent
    [$buffer findITerm X] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touch $parent
    return $leaf
}

set clock_report {}
set clock_groups {}
foreach entry $flop_insts {
    dict lappend clock_groups [lindex $entry 1] [lindex $entry 0]
}
dict for {gate insts} $clock_groups {
    set leaf [new_leaf $gate $insts $max_fanout]
    foreach inst $insts {
        attach [$inst findITerm CLK] $leaf
        lappend clock_report "[$inst getName] [$leaf getName]"
    }
    touch $leaf
}

# Scan enable
# The tree's leaves are full, so the new registers of each clock gate get a
# buffer of their own, fed by one new buffer beside the tree's root.
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer NULL
foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
        set port_buffer [$iterm getInst]
        break
    }
}
set scan_en_root [[output_of $port_buffer] getNet]
set trunk_buffer [new_inst sg13g2_buf_4 scan_en_buffer_eco]
set trunk [odb::dbNet_create $block scan_en_net_eco]
attach [$trunk_buffer findITerm A] $scan_en_root
[$trunk_buffer findITerm X] connect $trunk
touch $scan_en_root
foreach iterm [$scan_en_root getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $trunk_buffer} {
        lassign [centre [$iterm getInst]] x y
        $trunk_buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $trunk_buffer setPlacementStatus PLACED
        break
    }
}
set scan_en_groups {}
foreach entry $flop_insts {
    dict lappend scan_en_groups [lindex $entry 1] [lindex $entry 0]
}
set group_index 0
dict for {gate insts} $scan_en_groups {
    set buffer [new_inst sg13g2_buf_1 scan_en_buffer_eco_$group_index]
    set net [odb::dbNet_create $block scan_en_net_eco_$group_index]
    incr group_index
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        [$inst findITerm SCE] connect $net
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {int($sum_x / [llength $insts])}] [expr {int($sum_y / [llength $insts])}]
    $buffer setPlacementStatus PLACED
}

# Scan chains
# New registers of one clock gate join the chain as a run, right after the
# start register of that gate nearest to them.
proc scan_follower {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    return NULL
}
set by_gate {}
foreach entry $flop_insts {
    dict lappend by_gate [lindex $entry 1] [lindex $entry 0]
}
dict for {gate insts} $by_gate {
    set leaves [tree_leaves [gate_clock $gate]]
    lassign [centre [lindex $insts 0]] x y
    set anchor NULL
    set best {}
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            set flop [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $new_set [$flop getName]] || [$flop findITerm SCD] eq "NULL"} continue
            set q [[$flop findITerm Q] getNet]
            if {$q eq "NULL" || [scan_follower $q] eq "NULL"} continue
            lassign [centre $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq {} || $distance < $best} {
                set best $distance
                set anchor $flop
            }
        }
    }
    if {$anchor eq "NULL"} {
        error "eco: no start register of $gate to join the chain at"
    }
    set previous [[$anchor findITerm Q] getNet]
    set next [scan_follower $previous]
    detach $next
    touch $previous
    foreach inst $insts {
        attach [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
    }
    attach $next $previous
    touch $previous
    puts "eco: [llength $insts] registers of $gate join the chain after [$anchor getName]"
}

# Legalization
# Every start cell is locked, so only new cells move. They stay locked
# through the post-route repair and are released before the fill.
set start_insts {}
set locked {}
foreach inst [$block getInsts] {
    if {[info exists start_place([$inst getName])]} {
        lappend start_insts $inst
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
}
detailed_placement

# Slew, load and fanout of the new nets
# Start cells and untouched start nets are held for the repair, so that it
# buffers and sizes only what the ECO brought in, and the start nets that now
# drive new loads.
set held {}
foreach inst $start_insts {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {[info exists start_net([$net getName])] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before_repair [llength $new_insts]
estimate_parasitics -placement
repair_design
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set new_insts {}
set new_set {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_place($name)]} {
        lappend new_insts $inst
        dict set new_set $name 1
    }
}
detailed_placement
check_placement
set repair_added [expr {[llength $new_insts] - $before_repair}]


foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Incremental routing of the touched nets
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_functional_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Report
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_place($name)] && $start_place($name) ne [$inst getLocation]} {
        incr moved
    }
}
set report [open $reports/eco_functional.txt w]
puts $report "eco: start cells $start_cells, fill cells taken out [llength $fill]"
puts $report "eco: added [llength $new_insts] (registers [llength $flop_insts], ties $tie_count, repair buffers $repair_added) removed [llength $removed] moved $moved rerouted_nets $rerouted"
foreach name $removed {
    puts $report "removed: $name"
}
foreach line $clock_report {
    puts $report "clock: $line"
}
close $report
puts "eco: added [llength $new_insts] removed [llength $removed] moved $moved rerouted_nets $rerouted"

# Scan chains at their new lengths
# A link may pass hold buffers and delay cells on its way to the next SCD.
proc chain_follower {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 400} {incr index} {
        set net [lindex $nets $index]
        set follower [scan_follower $net]
        if {$follower ne "NULL"} {
            return $follower
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                lappend nets [[output_of [$iterm getInst]] getNet]
            }
        }
    }
    return NULL
}
set chains_in [open $::env(SCAN_CHAINS_IN)]
set chains_out [open $::env(SCAN_CHAINS_OUT) w]
foreach line [split [string trim [read $chains_in]] \n] {
    lassign [split $line \t] index clock length first
    set flop [$block findInst $first]
    set count 0
    while {$flop ne "NULL"} {
        set last $flop
        incr count
        set next [chain_follower [[$flop findITerm Q] getNet]]
        set flop [expr {$next eq "NULL" ? "NULL" : [$next getInst]}]
    }
    puts $chains_out [join [list $index $clock $count $first [$last getName]] \t]
    puts "eco: chain $index holds $count flops, $length before"
}
close $chains_in
close $chains_out

# Fill and locks for the last stage
set file [open $::env(HELD_FILE) w]
puts $file [list set eco_fill $fill]
puts $file [list set eco_locked $locked]
close $file

write_db $::env(OUTPUT_DB)

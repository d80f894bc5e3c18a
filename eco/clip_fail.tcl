# Release 2.1 in metal: a clipped segment fails
#
# The segment's pass is the AND of the found, index and amplitude check
# registers. We find the one gate that forms it, prove that every path from
# those registers to the staging word's bit 54 and the per-segment pass
# registers runs through its output, and gate that net with the clip register
# in a spare multiplexer: fail = clipped ? 1 : not pass. No cell is added,
# removed, moved or resized; only connections change, and the changed nets
# lose their wires for the routing step.

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

proc say {line} {
    puts $line
    puts $::report $line
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Registers only, since a register's reset tie takes its name too
proc registers_like {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc one_register {pattern} {
    set found [registers_like $pattern]
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[llength $nets] != 1} {
        error "eco: [plain [$inst getName]] drives [llength $nets] nets, one expected"
    }
    return [lindex $nets 0]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Check registers
set found_reg [one_register {u_report.check_found$_DFF*}]
set index_reg [one_register {u_report.check_index_ok$_DFF*}]
set amplitude_reg [one_register {u_report.check_amplitude_ok$_DFF*}]
set clipped_reg [one_register {u_report.check_clipped$_DFF*}]
set check_nets [list [output_net $found_reg] [output_net $index_reg] [output_net $amplitude_reg]]
set clipped_net [output_net $clipped_reg]

# Registers that take the segment's pass
set pass_regs [concat [list [one_register {u_report.stage_data\[54\]$_DFF*}]] \
                      [registers_like {u_report.segment_pass\[[0-3]\]$_DFF*}]]
if {[llength $pass_regs] != 5} {
    error "eco: [llength $pass_regs] pass registers found, five expected"
}

# The gate whose inputs are exactly the three check registers
set candidates {}
foreach iterm [loads [lindex $check_nets 0]] {
    set inst [$iterm getInst]
    set inputs [lsort [lmap net [input_nets $inst] { $net getName }]]
    if {$inputs eq [lsort [lmap net $check_nets { $net getName }]]} {
        lappend candidates $inst
    }
}
if {[llength $candidates] != 1} {
    error "eco: [llength $candidates] gates take exactly the three checks, one expected"
}
set pass_gate [lindex $candidates 0]
set pass_master [[$pass_gate getMaster] getName]
if {![string match sg13g2_nand3_* $pass_master]} {
    error "eco: the pass gate is a $pass_master; the change is written for a nand3 (the net carries not pass)"
}
set fail_net [output_net $pass_gate]
say "eco: pass gate [plain [$pass_gate getName]] ($pass_master), output [plain [$fail_net getName]] carries not pass"

# Backward cone of the pass registers' D pins, up to registers and ties
# Every cell in it that reads a check register must be the pass gate, so its
# output is the only net that carries the pass to those registers.
set cone {}
set seen {}
set front {}
foreach reg $pass_regs {
    lappend front [[$reg findITerm D] getNet]
}
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        if {[lsearch -exact $cone $inst] < 0} {
            lappend cone $inst
            lappend front {*}[input_nets $inst]
        }
    }
}
set readers {}
foreach inst $cone {
    foreach net [input_nets $inst] {
        if {[lsearch -exact $check_nets $net] >= 0 && [lsearch -exact $readers $inst] < 0} {
            lappend readers $inst
        }
    }
}
if {$readers ne [list $pass_gate]} {
    error "eco: cells that read the checks in the pass registers' cone: [lmap inst $readers { plain [$inst getName] }]"
}
say "eco: the cone of [llength $pass_regs] pass registers has [llength $cone] cells, and only the pass gate reads the checks"
# Forward from the checks to every register pin and port they reach
# Each endpoint other than the pass registers must read fewer than all three
# checks, so that it cannot carry a copy of the pass.
proc checks_behind {net check_nets} {
    set found {}
    set seen {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[lsearch -exact $check_nets $net] >= 0} {
            lappend found [$net getName]
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
                lappend front {*}[input_nets [$iterm getInst]]
            }
        }
    }
    return [lsort -unique $found]
}
set pass_pins [lmap reg $pass_regs { $reg findITerm D }]
set endpoints {}
set seen {}
set front $check_nets
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
        lappend endpoints [list port [$bterm getName] $net]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend endpoints [list pin [pin_name $iterm] $net $iterm]
        } else {
            lappend front [output_net $inst]
        }
    }
}
set copies {}
foreach endpoint $endpoints {
    lassign $endpoint kind name net iterm
    if {$kind eq "pin" && [lsearch -exact $pass_pins $iterm] >= 0} continue
    if {[llength [checks_behind $net $check_nets]] == 3} {
        lappend copies $name
    }
}
if {[llength $copies]} {
    error "eco: endpoints outside the pass registers read all three checks: $copies"
}
say "eco: the checks reach [llength $endpoints] register pins and ports; only the five pass registers read all three"

# The clip flag loads with the checks it qualifies
if {[[$clipped_reg findITerm CLK] getNet] ne [[$found_reg findITerm CLK] getNet]} {
    error "eco: the clip register and the found register are on different clock nets"
}
set fail_loads [loads $fail_net]
say "eco: loads of not pass: [join [lmap iterm $fail_loads { pin_name $iterm }] {, }]"

# Spare multiplexer
# A spare is unused while every input is on a tie of its set and its output
# drives nothing. The nearest one by the wire it needs wins: to the clip
# register, from the pass gate and to each load.
proc on_tie {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [regexp {^spare_.*_(low|high)_[0-9]+$} [$net getName]]}]
}
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_mux2_1"} continue
    set free 1
    foreach pin {A0 A1 S} {
        if {![on_tie [$inst findITerm $pin]]} { set free 0 }
    }
    if {[[$inst findITerm X] getNet] ne "NULL"} { set free 0 }
    if {!$free} continue
    set wire [expr {[distance_um $inst $clipped_reg] + [distance_um $inst $pass_gate]}]
    foreach iterm $fail_loads {
        set wire [expr {$wire + [distance_um $inst [$iterm getInst]]}]
    }
    lappend spares [list $wire $inst]
}
if {![llength $spares]} {
    error "eco: no unused spare multiplexer"
}
set spares [lsort -real -index 0 $spares]
foreach entry [lrange $spares 0 2] {
    lassign $entry wire inst
    say [format "eco: spare candidate %s, %.0f um of wire" [plain [$inst getName]] $wire]
}
set spare [lindex $spares 0 1]
say [format "eco: spare %s at (%.1f, %.1f): %.0f um from the clip register, %.0f um from the pass gate, %s" \
    [plain [$spare getName]] {*}[lmap value [centre $spare] { ord::dbu_to_microns $value }] \
    [distance_um $spare $clipped_reg] [distance_um $spare $pass_gate] \
    [join [lmap iterm $fail_loads { format "%.0f um to %s" [distance_um $spare [$iterm getInst]] [pin_name $iterm] }] {, }]]

# Connections
# A1 stays on its high tie; A0 takes not pass and S the clip flag. Spares and
# their ties are dont_touch, which is lifted for the edit and set again.
set changed [list $fail_net $clipped_net]
$spare setDoNotTouch 0
proc tie_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return none
}
if {[tie_master [[$spare findITerm A1] getNet]] ne "sg13g2_tiehi"} {
    error "eco: A1 of the spare is not driven by a tiehi"
}

# Old wires of the changed nets must lie within the layers the route may use,
# or removing them would change a mask that stays
proc highest_level {net} {
    set level 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set level [expr {max($level, [[$via getTopLayer] getRoutingLevel])}]
        } else {
            set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
    return $level
}
set top_level [[[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
foreach {pin net} [list A0 $fail_net S $clipped_net] {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {[tie_master $tie] ni {sg13g2_tiehi sg13g2_tielo}} {
        error "eco: $pin of the spare is not on a tie"
    }
    if {[lsearch -exact $changed $tie] < 0} {
        lappend changed $tie
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $tie setDoNotTouch 1
    say "eco: cut [pin_name $iterm] from [$tie getName], made to [plain [$net getName]]"
}
set new_net [odb::dbNet_create $block u_report.segment_fail]
$new_net setSigType SIGNAL
[$spare findITerm X] connect $new_net
foreach iterm $fail_loads {
    $iterm disconnect
    $iterm connect $new_net
    say "eco: cut [pin_name $iterm] from [plain [$fail_net getName]], made to [$new_net getName]"
}
lappend changed $new_net
$spare setDoNotTouch 1

# The changed nets lose their wires
foreach net $changed {
    if {[highest_level $net] > $top_level} {
        error "eco: [$net getName] has wire above $::env(ECO_TOP_LAYER)"
    }
}
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        say [format "eco: %s loses %.1f um of wire" [plain [$net getName]] [ord::dbu_to_microns [$wire getLength]]]
        odb::dbWire_destroy $wire
    }
    $net setWireAltered 1
}
set file [open $::env(CHANGED_NETS) w]
foreach net $changed {
    puts $file [$net getName]
}
close $file
set file [open $::env(USED_SPARES) w]
puts $file [plain [$spare getName]]
close $file
say "eco: [llength $changed] changed nets: [join [lmap net $changed { plain [$net getName] }] {, }]"
close $report

write_db $::env(OUTPUT_DB)

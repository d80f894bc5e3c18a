# Spare cells, regions off, port buffers at their pins and the scan_en tree,
# after the last global placement

set block [ord::get_db_block]

# Spare cells
# They go in while the regions still show where each unit's cells lie.
source [file join [file dirname [info script]] spare_cells.tcl]

# Regions
# The regions have placed each unit's cells once global placement is done. The
# legalizer keeps a cell that belongs to no group out of every region, so the
# buffers of repair and of the clock tree would be pushed into the gaps and
# channels, far from their pins. The groups and regions are removed before the
# first repair, and each later legalization keeps a cell next to where global
# placement or repair put it.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Port buffers
# Each port's buffer goes next to its pin, so that the top's driver or load
# sees the pin alone, and the block's timing models, which take each port net
# as one lumped load, stay close to the block's own timing. Left where global
# placement put them, they stood up to 1,200 um inside the block, and the
# models were 140 ps off on those ports. The buffers and their port nets are
# also kept out of repair, which would otherwise take some of them out.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr port_buffers
}
puts "port buffers: $port_buffers placed at their pins"

# scan_en tree
# Every SCE pin hangs on a tree of buffers with eight loads each, clustered on
# the cells' final places. Built on the first placement instead, its leaf nets
# grew from 75 to 324 mm once the second placement had moved the flops. The
# tree is marked dont_touch, so that repair leaves its fanout as built.
set band_height [ord::microns_to_dbu 30.0]
set tree_fanout 8
set tree_buffer [[ord::get_db] findMaster sg13g2_buf_4]

proc serpentine {items band_height} {
    set keyed {}
    foreach item $items {
        lassign [lindex $item 1] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# The timing-driven placer buffers scan_en on its own, with buffers and pairs
# of inverters, so these are taken out first and the SCE pins collected
# behind them. The tree hangs from the port buffer.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getInst] isDoNotTouch]} {
    set scan_enable [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
set sinks {}
set nets [list [list $scan_enable 0]]
set removed 0
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend nets [list [[$inst findITerm X] getNet] $inverted]
            continue
        }
        if {[string match sg13g2_inv_* $master]} {
            lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SCE" || $inverted} {
            error "scan_en tree: [$inst getName] reads scan_en on [[$iterm getMTerm] getName], inverted $inverted"
        }
        set box [$inst getBBox]
        lappend sinks [list $iterm [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
        $iterm disconnect
    }
    if {$net ne $scan_enable} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan_en tree: $removed placement buffers removed, [llength $sinks] SCE pins"

set level 0
set tree {}
while {[llength $sinks] > $tree_fanout} {
    set ordered [serpentine $sinks $band_height]
    set next {}
    for {set start 0} {$start < [llength $ordered]} {incr start $tree_fanout} {
        set group [lrange $ordered $start [expr {$start + $tree_fanout - 1}]]
        set name "${level}_[expr {$start / $tree_fanout}]"
        set buffer [odb::dbInst_create $block $tree_buffer scan_en_buffer_$name]
        set net [odb::dbNet_create $block scan_en_net_$name]
        [$buffer findITerm X] connect $net
        lappend tree $buffer $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            [lindex $sink 0] connect $net
            lassign [lindex $sink 1] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] [list $x $y]]
    }
    set sinks $next
    incr level
}
foreach sink $sinks {
    [lindex $sink 0] connect $scan_enable
}
foreach object $tree {
    $object setDoNotTouch 1
}
global_connect
puts "scan_en tree: [expr {[llength $tree] / 2}] buffers in $level levels"

# Scan flop swap after the floorplan
# scan_replace crashes on IHP once the grid is built, so the flops are swapped
# here by hand: each flop is rebuilt as a scan flop under its own name, with SCE
# on scan_en and SCD on its own Q until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_flop [$db findMaster $::env(SCAN_FLOP)]
set scan_flop_qn [$db findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set with_qn 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dfrbp* [$master getName]]} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q] && ![dict exists $nets Q_N]} {
        error "scan swap: flop $name drives nothing"
    }
    set target $scan_flop
    if {[dict exists $nets Q_N]} {
        set target $scan_flop_qn
        incr with_qn
    }
    set own_output [expr {[dict exists $nets Q] ? [dict get $nets Q] : [dict get $nets Q_N]}]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $target $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $own_output
    incr swapped
}

# No other sequential cell may remain
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] ne "CORE"} continue
    set name [$cell getName]
    if {[string match sg13g2_sdfrbp* $name] || $name eq "sg13g2_slgcp_1"} continue
    if {[$cell findMTerm CLK] ne "NULL" || [$cell findMTerm GATE] ne "NULL"} {
        error "scan swap: [$inst getName] ($name) is sequential and has no scan form here"
    }
}
puts "scan swap: $swapped flops swapped to scan flops, $with_qn of them with Q_N"

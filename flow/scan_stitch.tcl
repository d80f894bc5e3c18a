# Scan stitching by location after the first global placement

set block [ord::get_db_block]
set core_chains 8

# First global placement
# The pins are fixed in the floorplan, so the flow's own pass without pins is
# skipped and the cells are placed here.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc output_net {flop name} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $q connect $net
    }
    return $net
}

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core clk_ring}} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    dict set flops $inst $clock
}

# Synchronizer first stages
# krx_sync holds its stages in meta and sync_out. A first stage is always
# stitched right before its second stage, so its Q feeds nothing else and no
# chain ends on it.
set follower {}
set followed {}
set by_name {}
dict for {inst clock} $flops {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
dict for {name inst} $by_name {
    if {![regexp {^(.+)[./]meta\[(\d+)\]} $name -> path bit]} continue
    set next ""
    foreach candidate [dict keys $by_name "$path?sync_out\\\[$bit\\\]*"] {
        set next [dict get $by_name $candidate]
    }
    if {$next eq ""} {
        error "scan stitch: synchronizer stage $name has no second stage"
    }
    if {[dict get $flops $next] ne [dict get $flops $inst]} {
        error "scan stitch: synchronizer stages $name and [$next getName] are on different clocks"
    }
    dict set follower $inst $next
    dict set followed $next $inst
}
puts "scan stitch: [dict size $follower] synchronizer first stages kept ahead of their second stage"

# Chains
# The flops of a clock are cut into horizontal bands of equal count, one band
# a chain. Each chain runs out along the lower half of its band and back along
# the upper half, so that it starts and ends at the left edge, next to the
# scan pins, and its last flop meets the scan_out budget of functional mode.
proc loops {units count} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 0]]
    }
    set bands {}
    set band {}
    set done 0
    foreach unit [lsort -integer -index {1 1} $units] {
        lappend band $unit
        incr done [llength [lindex $unit 0]]
        if {$done >= ([llength $bands] + 1) * $total / double($count) && [llength $bands] < $count - 1} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band
    set chains {}
    foreach band $bands {
        set half [expr {[llength $band] / 2}]
        set out [lsort -integer -index {1 0} [lrange $band 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index {1 0} [lrange $band $half end]]
        set chain {}
        foreach unit [concat $out $back] {
            lappend chain {*}[lindex $unit 0]
        }
        lappend chains $chain
    }
    return $chains
}

proc stitch {chains count prefix first_port} {
    if {[llength $chains] != $count || [lsearch -exact [lmap chain $chains { llength $chain }] 0] >= 0} {
        error "scan stitch: $prefix made [llength $chains] chains, not $count full ones"
    }

    set block [ord::get_db_block]
    set index $first_port
    foreach chain $chains {
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        set position 0
        foreach flop $chain {
            set scd [$flop findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [output_net $flop "scan_chain_${index}_$position"]
            incr position
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL"} {
            set tie [driver_of $old]
            if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
                if {$tie ne "NULL"} {
                    odb::dbInst_destroy [$tie getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        puts "scan stitch: chain $index ($prefix) holds [llength $chain] flops"
        lappend ::chain_report [list $index $prefix [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
}

# Flops under one clock gate, in nearest-neighbour order
# A chain that steps from one clock gate's flops to another's crosses two
# branches of the tree, whose skew at the fast corner is up to 0.18 ns, and
# each such step needed hold buffers (297 on the routed block when chains
# followed place alone). The flops behind one gate are therefore kept together
# in a chain, and the gates' groups are ordered by place.
proc gate_group {units} {
    set left 0
    for {set index 1} {$index < [llength $units]} {incr index} {
        if {[lindex $units $index 1 0] < [lindex $units $left 1 0]} {
            set left $index
        }
    }
    set order [list [lindex $units $left]]
    set rest [lreplace $units $left $left]
    while {[llength $rest]} {
        lassign [lindex $order end 1] x y
        set nearest 0
        set best {}
        for {set index 0} {$index < [llength $rest]} {incr index} {
            lassign [lindex $rest $index 1] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq {} || $distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        lappend order [lindex $rest $nearest]
        set rest [lreplace $rest $nearest $nearest]
    }
    set flops {}
    set sum_x 0
    set sum_y 0
    foreach unit $order {
        lappend flops {*}[lindex $unit 0]
        incr sum_x [lindex $unit 1 0]
        incr sum_y [lindex $unit 1 1]
    }
    return [list $flops [list [expr {$sum_x / [llength $order]}] [expr {$sum_y / [llength $order]}]]]
}

set ::chain_report {}
foreach {clock count first_port} [list clk_core $core_chains 0 clk_ring 1 $core_chains] {
    set gates {}
    dict for {inst domain} $flops {
        if {$domain ne $clock || [dict exists $followed $inst]} continue
        set unit [list $inst]
        while {[dict exists $follower [lindex $unit end]]} {
            lappend unit [dict get $follower [lindex $unit end]]
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set key [expr {[llength [$clock_net getBTerms]] ? [$inst getName] : [$clock_net getName]}]
        dict lappend gates $key [list $unit [centre $inst]]
    }
    set units {}
    dict for {key members} $gates {
        lappend units [gate_group $members]
    }
    puts "scan stitch: $clock flops in [llength $units] clock gate groups"
    stitch [loops $units $count] $count $clock $first_port
}

# scan_en
# Every scan flop's SCE and every clock gate's SCE goes straight onto scan_en
# here. Its buffer tree is built after the last global placement, from the
# cells' final places.
set scan_enable [[$block findBTerm scan_en] getNet]
set ties {}
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL"} continue
    set old [$sce getNet]
    if {$old eq $scan_enable} continue
    $sce disconnect
    if {$old ne "NULL"} {
        lappend ties $old
    }
    $sce connect $scan_enable
}

# Tie cells left without a load by the clock gates' SCE
set removed 0
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
puts "scan stitch: $removed tie cells removed from clock gate SCE pins"
global_connect

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $::chain_report {
    puts $report [join $line "\t"]
}
close $report

# Bank clock arrivals on the extracted final layout at one corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design korcula_rrx
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "bank clock check: no rising clk_core arrival at [get_full_name $pin]"
    }
    return $late
}

proc mean_late {pins} {
    if {![llength $pins]} {
        error "bank clock check: no registers to take a mean from"
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

set out [open $::env(OUT_FILE) w]
puts $out [join {bank corner a_clk b_clk capture write} \t]
foreach bank [get_cells -hierarchical *u_bank.u_sram] {
    set name [get_full_name $bank]
    set slice [string map {[ \\[ ] \\]} [regsub {\.u_bank\.u_sram$} $name ""]]
    puts $out [join [list $name $::env(CORNER) \
        [format %.4f [late_arrival [get_pins $name/A_CLK]]] [format %.4f [late_arrival [get_pins $name/B_CLK]]] \
        [format %.4f [mean_late [get_pins -quiet $slice.capture_word*/CLK]]] \
        [format %.4f [mean_late [get_pins -quiet $slice.write_*/CLK]]]] \t]
}
close $out

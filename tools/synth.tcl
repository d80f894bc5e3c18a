# Synthesis of korcula_rrx at the slow corner
# Words: output folder, top, NUM_TAPS, SDC, sources; SRAM_MACRO names the
# banks' macro

lassign $argv out top taps sdc
set sources [lrange $argv 4 end]
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram $::env(SRAM_MACRO)

# Libraries
# The cell views are the flow platform's, which layout and sign-off read too.
# The SRAM's Liberty comes last, since the first file sets the units.
# gatesyn takes the kit's default_max_fanout of 8 as the design's fanout limit
# and builds buffer trees for it that placement removes before it starts. A
# design limit can only lower it, so synthesis reads a copy of the library
# with the default lifted, and placement buffers against the kit's limit.
set kit_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set file [open $kit_liberty]
set text [read $file]
close $file
if {![regsub {default_max_fanout\s*:\s*[0-9.]+\s*;} $text {default_max_fanout : 100000 ;} text]} {
    error "synthesis: no default_max_fanout in $kit_liberty"
}
set liberty $out/sg13g2_stdcell_slow_1p08V_125C_unbuffered.lib
file mkdir $out
set file [open $liberty w]
puts -nonewline $file $text
close $file
read_liberty $liberty
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram.lef
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Cells
# Scan flops are barred so that no enable is mapped onto a scan mux; they are
# swapped in after the floorplan. Instantiated clock gates stay as written.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Registers keep their names and are neither joined nor dropped when constant
# or equal, so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy
# Logic is optimised across module borders, then grouped back into its modules
# so that every cell carries its module's path, which the placement regions use.
set_keep_hierarchy -all -min_size 400 -across

# Design
# The functional constraints hold scan_en low here, since no scan path exists
# before the flops are swapped.
read_rtl -top $top -parameter NUM_TAPS=$taps $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$top.v

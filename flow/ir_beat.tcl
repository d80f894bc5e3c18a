# Static IR drop of the routed block per rail at one window's activity, at
# the typical corner

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
read_saif -scope korcula_rrx_tb/dut $::env(ACTIVITY)
report_activity_annotation
set out $::env(IR_DIR)

# Rails
# The straps on TopMetal1 are the block's VDD and VSS pins, where the
# chip's grid feeds it, so the solver takes them as the sources.
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    puts "IR activity tool"
    analyze_power_grid -net $net -voltage_file $out/tool_$net.voltage.csv
}

# Banks counted edge by edge
# The timing tool counts a bank access with the square of its probability,
# so each bank gets the power of its counted clock edges instead. The
# database keeps the DEF's escaped names, so the banks are looked up among
# the macros by their plain names.
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}
foreach {name watts} $::env(BANK_POWER) {
    if {![dict exists $macros $name]} {
        puts "IR: no bank $name"
        exit 1
    }
    psm::set_inst_power [dict get $macros $name] [sta::cmd_scene] $watts
}
psm::clear_solvers
foreach net {VDD VSS} {
    puts "IR activity banks counted"
    analyze_power_grid -net $net -voltage_file $out/banks_$net.voltage.csv
}

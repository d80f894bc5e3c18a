# DEF and netlist of a saved stage
read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
if {[info exists ::env(VERILOG_FILE)]} {
    write_verilog $::env(VERILOG_FILE)
}

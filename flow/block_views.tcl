# Hand-off views of the final layout, one corner or one mode a session

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
set views $::env(VIEWS_DIR)
set design [[ord::get_db_block] getName]

# Parasitics
# The kit's extraction rules are nominal only. The SPEF of a corner scales
# its capacitance unit by the spread of the kit's other rule sets (1.12 at the
# slow corner, 0.88 at the fast one), as sign-off does.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $views/${design}_$::env(VIEW_NAME).spef
write_spef $spef_file
set file [open $spef_file]
set spef [read $file]
close $file
regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $::env(CAP_SCALE) PF" spef
set file [open $spef_file w]
puts -nonewline $file $spef
close $file
read_spef $spef_file

# Constraints on the built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)

# Timing model of one corner
# The model counts the clock's source latency into every arc, so it is set to
# zero, and the SDC of these sessions has no driving cell.
if {[info exists ::env(CORNER)]} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$::env(CORNER) $views/${design}_$::env(CORNER).lib
}

# Constraints of one mode, abstract and netlist
if {[info exists ::env(MODE)]} {
    file delete $spef_file
    write_sdc $views/${design}_$::env(MODE).sdc
    if {$::env(MODE) eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
        write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
    }
}

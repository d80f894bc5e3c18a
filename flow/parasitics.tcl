# Parasitics of each corner, extracted from a routed DEF as sign-off does

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set views $::env(VIEWS_DIR)
set design [[ord::get_db_block] getName]

# Extraction
# The layout database's own extraction gave about a quarter of this resistance
# and clock arrivals 50 to 70 ps earlier, which the timing models then hid from
# the top. The views take the extraction that sign-off times the block with.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $views/${design}_nominal.spef
write_spef $nominal

# Corners
# The kit's extraction rules are nominal only. The SPEF of a corner scales
# its capacitance unit by the spread of the kit's other rule sets (1.12 at the
# slow corner, 0.88 at the fast one), as sign-off does.
set file [open $nominal]
set spef [read $file]
close $file
file delete $nominal
foreach {corner scale} $::env(CAP_SCALES) {
    if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} {
        error "parasitics: no capacitance unit of 1 PF in the SPEF"
    }
    set file [open $views/${design}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
}

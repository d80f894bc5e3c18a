# Parasitics of the routed DEF from one of the kit's OpenRCX rule files,
# written as they are, for the comparison with the scaled nominal extraction

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)

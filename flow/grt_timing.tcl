# Slack after global routing at one grade, mode and corner

set ::clock_tree_built 1
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
source $::env(RC_FILE)
estimate_parasitics -global_routing

# The port budgets count from the clock's mean arrival at the registers, which
# the SDC measures as it is read, so it is read on the estimated wires.
read_sdc $::env(SDC_FILE)

puts [format "grt timing: %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f setup_violations %d hold_violations %d" \
    $::env(LABEL) [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# Worst paths
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# Worst setup or hold slack of the routed netlist at one corner with one SPEF

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design korcula_rrx
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
puts [format "extraction: %s %s %s worst %.4f ns, total %.4f ns" [file tail $::env(SPEF_FILE)] $::env(CHECK) \
    [file tail $::env(SDC_FILE)] [sta::worst_slack $::env(CHECK)] [sta::total_negative_slack $::env(CHECK)]]

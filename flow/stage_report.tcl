# Timing summary of a stage, each corner, with the cells added by repair

set report_file $::env(REPORTS_DIR)/${stage_name}_timing.txt
set report [open $report_file w]
foreach corner {slow fast} {
    puts $report [format "summary: %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $report "summary: setup_violations [sta::endpoint_violation_count max]"
puts $report "summary: hold_violations [sta::endpoint_violation_count min]"

# Cells by kind
set cells 0
set area 0.0
set kinds {hold 0 delay 0 clock 0 diode 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match hold* [$inst getName]]} {
        dict incr kinds hold
    }
    if {[string match sg13g2_dlygate* [$master getName]]} {
        dict incr kinds delay
    }
    if {[string match sg13g2_antenna* [$master getName]]} {
        dict incr kinds diode
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            dict incr kinds clock
            break
        }
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $report [format "summary: cells %d area_um2 %.0f" $cells [expr {$area / $dbu / $dbu}]]
dict for {kind count} $kinds {
    puts $report "summary: ${kind}_cells $count"
}
close $report

source [file join [file dirname [info script]] repeater_report.tcl]
with_output_to_variable repeaters { repeater_report }
set report [open $report_file a]
puts $report [string trimright $repeaters]
close $report

source [file join [file dirname [info script]] path_classes.tcl]
set report [open $report_file a]
report_path_classes $report 20000 slow
close $report

report_clock_skew >> $report_file
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report_file

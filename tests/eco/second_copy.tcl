# Bad input for the clip rule's forward query: a register outside the pass
# registers takes not pass too, a second copy of the pass that the change
# would leave on the old rule

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set register [$block findInst {u_report.stage_data\[57\]$_DFF_P_}]
set fail [$block findNet u_report._0340_]
if {$register eq "NULL" || $fail eq "NULL"} {
    error "second copy: u_report.stage_data\[57\] or u_report._0340_ is missing"
}
set pin [$register findITerm D]
$pin disconnect
$pin connect $fail
write_db $::env(OUTPUT_DB)

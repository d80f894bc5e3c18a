# Bad input for the clip rule's cone query: the segment pass registers' cone
# gets a second gate that reads a check register, so the pass is no longer
# carried by one net and the change must stop

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set gate [$block findInst u_report._2482_]
set found [$block findNet u_report.check_found]
if {$gate eq "NULL" || $found eq "NULL"} {
    error "second reader: u_report._2482_ or u_report.check_found is missing"
}
set pin [$gate findITerm B]
$pin disconnect
$pin connect $found
write_db $::env(OUTPUT_DB)

# deliberate test bug: disconnects the clock pin of one flop in a copy of a database, for
# scripts/skew_report.sh --selftest.

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
    $clock_pin disconnect
    puts "unclocked_flop: disconnected the clock of [$inst getName]"
    break
}
write_db $::env(FAULT_OUT)

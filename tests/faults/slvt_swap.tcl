# deliberate test bug: swaps two of every five logic cells of a copy of a database to their SLVT twin, for
# scripts/slvt_share.sh --selftest.

read_db $::env(FAULT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set index 0
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
    incr index
    if {$index % 5 >= 2} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "slvt_swap: $swapped cells swapped to SLVT"
write_db $::env(FAULT_OUT)

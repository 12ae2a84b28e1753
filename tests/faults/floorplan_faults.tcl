# deliberate test bug: damages the floorplan of a copy of a database, for scripts/channel_check.sh --selftest.
# In a partition one bank is removed, which drops the utilization by about ten points. At the top the
# partition u_bank_group_1 is moved 20 um east, which widens its channel beyond 12 um.

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

set moved [$block findInst u_bank_group_1]
if {$moved ne "NULL"} {
    lassign [$moved getLocation] x y
    set step [expr {20 * [$block getDbUnitsPerMicron]}]
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + $step}] $y
    puts "floorplan_faults: moved u_bank_group_1 20 um east"
} else {
    set removed ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
    if {$removed eq ""} { error "no macro to remove" }
    puts "floorplan_faults: removed the macro $removed"
}
write_db $::env(FAULT_OUT)

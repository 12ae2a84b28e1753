# Supply pins of the top on M9 alone
#
# The core spans the die's full width, so the M1 and M2 rails and the M8 pairs across the partition rows reach the
# die's west and east edges, and pdngen makes each of those ends a supply pin besides the M9 pins that the grid
# names (-pins M9). Those ends are no place to feed the block from, and an abstract would offer them to the chip as
# pins. Remove every supply pin shape that is not on M9; the wires stay.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { continue }
    set kept 0
    foreach bpin [$bterm getBPins] {
        set layers [lsort -unique [lmap box [$bpin getBoxes] {[$box getTechLayer] getName}]]
        if {$layers eq "M9"} {
            incr kept
        } else {
            odb::dbBPin_destroy $bpin
            incr removed
        }
    }
    if {$kept == 0} { error "supply_pins: [$bterm getName] has no pin on M9" }
    puts "supply_pins: [$bterm getName] keeps $kept pins on M9"
}
puts "supply_pins: removed $removed supply pins off M9"

# Supply pins of the top on M9 alone
#
# The core spans the die's full width, so the M1 and M2 rails and the M8 pairs across the partition rows reach the
# die's west and east edges, and pdngen makes each of those ends a supply pin besides the M9 pins that the grid
# names (-pins M9). Those ends are no place to feed the block from, and an abstract would offer them to the chip as
# pins. Remove every supply pin shape that is not on M9. The wires stay.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { continue }
    set kept 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                incr kept
            } else {
                odb::dbBox_destroy $box
                incr removed
            }
        }
    }
    if {$kept == 0} { error "supply_pins: [$bterm getName] has no pin shape on M9" }
    puts "supply_pins: [$bterm getName] keeps $kept pin shapes on M9"
}
puts "supply_pins: removed $removed supply pin shapes off M9"

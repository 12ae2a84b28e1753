# Bank placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($units)}]

# Find the banks and their pairs
set banks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    if {![regexp {^u_(west|east)_bank([01])\.} [$inst getName] -> pair index]} {
        error "bank_group_macros: unexpected macro [$inst getName]"
    }
    dict set banks $pair$index $inst
    set bank_width [expr {[$master getWidth] / double($units)}]
}
if {[dict size $banks] != 4} {
    error "bank_group_macros: found [dict size $banks] banks, expected 4"
}

# Size the two logic channels from the outline
set channel [expr {($die_width - 4 * $bank_width) / 2.0}]
puts "bank_group_macros: bank width $bank_width um, channel width [format %.3f $channel] um"

# Place each pair flush south, its bank 0 mirrored so that the pins face the channel. The banks stand below the
# rows, outside the core, which place_macro refuses (MPL-0034), so they are placed through odb.
set columns [list \
    west0 0.0 \
    west1 [expr {$bank_width + $channel}] \
    east0 [expr {2 * $bank_width + $channel}] \
    east1 [expr {$die_width - $bank_width}]]
foreach {key x} $columns {
    set inst [dict get $banks $key]
    set orientation [expr {[string index $key end] eq "0" ? "MY" : "R0"}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $units)}] 0
    $inst setPlacementStatus FIRM
    puts "bank_group_macros: [$inst getName] at ([format %.3f $x], 0) $orientation"
}

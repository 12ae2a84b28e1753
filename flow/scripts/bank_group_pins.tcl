# Partition pin groups

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($units)}]
set bank_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($units)}]
set channel [expr {($die_width - 4 * $bank_width) / 2.0}]

# Collect the port names of each group
set groups [dict create west {} east {} control {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        west_* { dict lappend groups west $name }
        east_* { dict lappend groups east $name }
        default { dict lappend groups control $name }
    }
}

# Keep each group on the north edge above its own channel, with 1 um clear of the banks' edges
set west_start [expr {$bank_width + 1.0}]
set west_end [expr {$bank_width + $channel - 1.0}]
set east_start [expr {3 * $bank_width + $channel + 1.0}]
set east_end [expr {$die_width - $bank_width - 1.0}]
set_io_pin_constraint -pin_names [dict get $groups west] -region top:$west_start-$west_end
set_io_pin_constraint -pin_names [dict get $groups east] -region top:$east_start-$east_end

# Put reset and scan between the groups, over the middle banks
set middle_start [expr {$bank_width + $channel + 2.0}]
set middle_end [expr {3 * $bank_width + $channel - 2.0}]
set control [lsearch -all -inline -not -exact [dict get $groups control] clk]
set_io_pin_constraint -pin_names $control -region top:[expr {$middle_start + 2.0}]-$middle_end

# Keep the clock pin 2 um from its neighbours. Its root net is routed with double spacing, which a pin on the
# next track violates.
set_io_pin_constraint -pin_names clk -region top:$middle_start-[expr {$middle_start + 0.5}]

puts "bank_group_pins: [llength [dict get $groups west]] west, [llength [dict get $groups east]] east,\
 [llength [dict get $groups control]] control pins"

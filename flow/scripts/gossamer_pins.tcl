# Top pin groups

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($units)}]
set die_height [expr {[[$block getDieArea] dy] / double($units)}]
set partition [[ord::get_db] findMaster bank_group]
set partition_width [expr {[$partition getWidth] / double($units)}]
set partition_height [expr {[$partition getHeight] / double($units)}]
set margin 5.0
set channel 12.0

# Collect the port names of each edge
set groups [dict create north {} west {} south {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        core_* - clk - rst_n { dict lappend groups north $name }
        fabric_* { dict lappend groups west $name }
        default { dict lappend groups south $name }
    }
}

# Core interface, main clock and reset north, above the contexts and return path
set north_start [expr {$die_width / 2.0 - 110.0}]
set north_end [expr {$die_width / 2.0 + 110.0}]
set_io_pin_constraint -pin_names [dict get $groups north] -region top:$north_start-$north_end

# Fabric links west, along the band below the queues. The queues stand against the west edge with their pins
# facing east; fabric wires from pins beside them ran along the egress queue's pin edge and broke its M4
# end-of-line keep-outs (seven markers in the first top route).
set band_bottom [expr {$margin + 2 * $partition_height + $channel}]
set core_top [expr {[[$block getCoreArea] yMax] / double($units)}]
set queue_height [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getHeight] / double($units)}]
set queue_bottom [expr {$core_top - $queue_height - 1.0}]
set_io_pin_constraint -pin_names [dict get $groups west] -region left:[expr {$band_bottom + 2.0}]-[expr {$queue_bottom - 2.0}]

# Ring, ring clock, ring reset and scan south, below the central channel
set channel_start [expr {$margin + $partition_width}]
set channel_end [expr {$channel_start + $channel}]
set_io_pin_constraint -pin_names [dict get $groups south] -region bottom:$channel_start-$channel_end

puts "gossamer_pins: [llength [dict get $groups north]] north, [llength [dict get $groups west]] west,\
 [llength [dict get $groups south]] south pins"

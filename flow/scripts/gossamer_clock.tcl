# Memory clocks at the top

# Hang each memory's clock pin on the nearest leaf net of the register tree that carries its own clock, so that
# the store and the queues are clocked with the registers around them and not on a separate macro tree.
set block [ord::get_db_block]
foreach entry $::memory_clock_pins {
    lassign $entry iterm root_name
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        if {![string match "*_$root_name" [$inst getName]]} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} { error "gossamer_clock: no leaf buffer of $root_name for [[$iterm getInst] getName]" }
    $iterm connect [[$best findITerm Y] getNet]
    puts "gossamer_clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

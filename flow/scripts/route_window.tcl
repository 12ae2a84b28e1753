# Window of nets around an ECO's new cells

# Signal nets whose global routes cross a window around the given cells: the cells' bounding box widened by a
# margin in um. Clock nets are left out, so that the clock tree keeps its wires. Among kept wires, the late change's
# 74 cells beside the write picker left 554 to 571 markers after every routing (runs/gossamer-eco-1.rst): the new
# nets took the same tracks as kept wires over several router windows, which the router does not undo. Dropping the
# wires of every net in the window lets the detailed router lay out that area again on the nets' own global routes.
proc route_window_nets {insts margin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set first 1
    foreach inst $insts {
        set box [$inst getBBox]
        if {$first} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set first 0
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    if {$first} { error "route_window_nets: no cells given" }
    set pad [expr {round($margin * $units)}]
    lassign [list [expr {$x0 - $pad}] [expr {$y0 - $pad}] [expr {$x1 + $pad}] [expr {$y1 + $pad}]] x0 y0 x1 y1
    puts [format "route_window_nets: window (%.2f, %.2f) to (%.2f, %.2f) um" [expr {$x0 / double($units)}] \
        [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
    set nets {}
    set clocks 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set inside 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} continue
        set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} {
            incr clocks
            continue
        }
        lappend nets $net
    }
    if {[llength $nets] == 0} { error "route_window_nets: no routed net has a global route in the window" }
    puts "route_window_nets: [llength $nets] signal nets in the window, $clocks clock nets kept"
    return $nets
}

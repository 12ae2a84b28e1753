# Local buffers for the clk registers far from their leaf buffers
#
# Sourced at the end of gossamer_clock.tcl, whose procedures (buffer_ahead) and variables (block, units) it uses. The tree
# builder's leaves of the contexts' gated descriptor clocks reach registers up to 82 um from their leaf buffers on
# the clock-tree database (192 clk register pins more than 20 um from their driver, most of them on the descriptor
# clocks). After routing those leaves had up to 222.5 ps of clock-pin slew at TT against 60 ps (sign-off, run
# gossamer-signoff-3), and the scan path into one of them missed hold by 32.8 ps at FF, which the placement
# estimates at the clock tree had given +10.5 ps. As gossamer_clock.tcl does for ring_clk, the clk registers more
# than CLOCK_LEAF_REACH um from the cell that drives their clock pin now hang, in groups of squares of that size,
# on a buffer of their own beside them. On the seventh pass's placement this added 81 buffers for 184 registers,
# and at global route (against the same tree without them, each after the flow's slew repair) the worst
# clock-pin slew fell from 247.7 to 40.7 ps and the setup WNS at SS rose from -208.7 to -171.5 ps; the worst hold
# fell from -49.5 to -55.8 ps (run gossamer-clock-trial-1).

set reach [expr {[info exists ::env(CLOCK_LEAF_REACH)] ? $::env(CLOCK_LEAF_REACH) : 20}]
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$iterm getAvgXY] - x y
    lassign [$driver getAvgXY] - driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach * $units} continue
    set key [list [[$iterm getNet] getName] [expr {$x / int($reach * $units)}] [expr {$y / int($reach * $units)}]]
    dict lappend groups $key [list $pin $x $y]
}
set leaf_buffers 0
set leaf_registers 0
dict for {key members} $groups {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign $member pin x y
        lappend loads $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set point [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
    set name [buffer_ahead BUFx12f_ASAP7_75t_L $loads $point clk_leafbuf]
    puts [format "clock_leaf_buffers: %s drives %d clk registers of %s at (%.1f, %.1f)" $name $count \
        [lindex $key 0] {*}$point]
    incr leaf_buffers
    incr leaf_registers $count
}
puts "clock_leaf_buffers: $leaf_buffers buffers for $leaf_registers clk registers more than $reach um from their driver"
estimate_parasitics -placement

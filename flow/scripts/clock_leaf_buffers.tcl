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
set local_buffers {}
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
    lappend local_buffers $name
}
puts "clock_leaf_buffers: $leaf_buffers buffers for $leaf_registers clk registers more than $reach um from their driver"
estimate_parasitics -placement

# Feed the local buffers from further up the tree
# Hung below the leaf buffer, a local buffer adds a stage after the tree was balanced. On the seventh pass the far
# registers launched late: at sign-off the worst setup path and the worst port skew both started at a context's
# endpoint[1] register alone on a local buffer, clocked 103 ps after the port registers' mean at SS, and all 312
# register-launched missing setup paths started at registers on local buffers (run gossamer-signoff-4). Most of
# them are a descriptor clock's endpoint, color, link and direction registers, 30 to 80 um from every leaf of their
# context's tree. On that pass's clock-tree database, feeding each local buffer from its leaf's input net instead
# brought the lone ones within 4 ps of the clk registers' mean at the slow corner, but where eight to twelve of
# them joined one net its slew rose to 110-214 ps and they arrived later than before (+30 to +71 ps).
# So the local buffers of one leaf input net that stand in one 40 um column share a trunk buffer, fed from the net
# above that input net: two stages from there, as the leaf's own registers are. A lone local buffer is fed from
# the leaf's input net itself. Then each feed whose registers stand more than 10 ps from the mean moves one net up
# the tree (if late) or back down (if early), and the move is undone where it does not bring them closer.

# Return the net at the input A of the buffer that drives a net, or "" where its driver is not a buffer
proc net_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    return [$input getNet]
}

# Return the mean late arrival at the slow corner of the registers on the output of a buffer, less a mean
proc registers_offset {name mean} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach iterm [[[[[ord::get_db_block] findInst $name] findITerm Y] getNet] getITerms] {
        if {[[$iterm getInst] getName] eq $name} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [corner_arrival $pin clk slow]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { error "clock_leaf_buffers: no clocked register on $name" }
    return [expr {$sum / $count - $mean}]
}

# Return the mean offset of the registers below a feed (a lone local buffer, or a trunk and its local buffers)
proc feed_offset {feed mean} {
    lassign $feed driver names
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [registers_offset $name $mean]}]
    }
    return [expr {$sum / [llength $names]}]
}

proc feed_input {feed} {
    return [[[ord::get_db_block] findInst [lindex $feed 0]] findITerm A]
}

# Bin the local buffers by their leaf's input net and a 40 um column
set bins [dict create]
set kept_below 0
foreach name $local_buffers {
    set inst [$block findInst $name]
    set upper [net_above [[$inst findITerm A] getNet]]
    if {$upper eq ""} {
        incr kept_below
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins [list [$upper getName] [expr {$x / int(40 * $units)}]] $name
}
set feeds {}
dict for {key names} $bins {
    set upper [$block findNet [lindex $key 0]]
    if {[llength $names] == 1} {
        set input [[$block findInst [lindex $names 0]] findITerm A]
        set below [$input getNet]
        $input disconnect
        $input connect $upper
        lappend feeds [list [lindex $names 0] $names $below $upper]
        continue
    }
    set above [net_above $upper]
    if {$above eq ""} { set above $upper }
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
        set input [[$block findInst $name] findITerm A]
        $input disconnect
        $input connect $above
        lappend loads [get_pins $name/A]
        lassign [[$block findInst $name] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $names]
    set point [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
    estimate_parasitics -placement
    set trunk [buffer_ahead BUFx16f_ASAP7_75t_L $loads $point clk_trunkbuf]
    lappend feeds [list $trunk $names $upper $above]
}
estimate_parasitics -placement
set clk_mean [dict get [register_means clk slow] slow]
set offsets [dict create]
foreach feed $feeds {
    dict set offsets [lindex $feed 0] [feed_offset $feed $clk_mean]
}
puts [format "clock_leaf_buffers: %d feeds (%d trunks) for %d local buffers, %d left below their leaf" [llength $feeds] \
    [llength [lsearch -all -glob $feeds {clk_trunkbuf*}]] [expr {[llength $local_buffers] - $kept_below}] $kept_below]
for {set round 1} {$round <= 2} {incr round} {
    set moved [dict create]
    foreach feed $feeds {
        set driver [lindex $feed 0]
        set offset [dict get $offsets $driver]
        if {abs($offset) <= 10.0} continue
        set input [feed_input $feed]
        set lower [$input getNet]
        if {$offset > 0} {
            set target [net_above $lower]
        } elseif {$lower eq [lindex $feed 3]} {
            set target [lindex $feed 2]
        } else {
            set target ""
        }
        if {$target eq ""} continue
        $input disconnect
        $input connect $target
        dict set moved $driver [list $feed $lower]
    }
    if {[dict size $moved] == 0} break
    estimate_parasitics -placement
    set undone 0
    dict for {driver entry} $moved {
        lassign $entry feed lower
        set offset [feed_offset $feed $clk_mean]
        puts [format "clock_leaf_buffers: round %d: %s %+.1f -> %+.1f ps" $round $driver [dict get $offsets $driver] $offset]
        if {abs($offset) >= abs([dict get $offsets $driver])} {
            set input [feed_input $feed]
            $input disconnect
            $input connect $lower
            incr undone
        } else {
            dict set offsets $driver $offset
        }
    }
    if {$undone > 0} { estimate_parasitics -placement }
    puts "clock_leaf_buffers: round $round: [dict size $moved] feeds moved, $undone undone"
}
set worst 0.0
foreach name $local_buffers {
    set offset [registers_offset $name $clk_mean]
    if {abs($offset) > abs($worst)} { set worst $offset }
    set input [[$block findInst $name] findITerm A]
    puts [format "clock_leaf_buffers: %s fed by %s, %+.1f ps from the clk registers' mean (slow), input slew %.1f ps" \
        $name [[[[$input getNet] getFirstOutput] getInst] getName] $offset [get_property [get_pins $name/A] slew_max]]
}
puts [format "clock_leaf_buffers: worst local group %+.1f ps from the clk registers' mean (slow)" $worst]

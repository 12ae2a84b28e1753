# Top clock branches after the tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Return the late rising arrival of a clock at a pin at one corner, in ps
proc corner_arrival {pin clock_name corner} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner path_clock]} continue
        if {$path_corner ne $corner || $path_clock ne $clock_name} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    return $latest
}

# Return the mean late arrival at the registers of a clock at each corner, macros and spare flops left out
proc register_means {clock_name corners} {
    sta::worst_slack_cmd max
    set sums [dict create]
    foreach corner $corners {
        dict set sums $corner 0.0
    }
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        if {[string match spare_* [get_full_name $pin]]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne $clock_name} continue
        foreach corner $corners {
            dict set sums $corner [expr {[dict get $sums $corner] + [corner_arrival $pin $clock_name $corner]}]
        }
        incr count
    }
    return [dict map {corner sum} $sums { expr {$sum / $count} }]
}

# Return the late arrival at a memory's clock pin less the mean at the registers that it talks to, at the slow corner
proc memory_offset {name loads neighbours root_name} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin $neighbours {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set arrival [corner_arrival $pin $root_name slow]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {[corner_arrival [lindex $loads 0] $root_name slow] - $sum / $count}]
}

# Return the polyline from a point to a point in um, first along y to a given height, then along x
proc waypoints {from to via_y} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [list $from [list $x0 $via_y] [list $x1 $via_y] $to]
}

# Return points every step um along a polyline, from its start, the last one short of its end
proc points_along {path step} {
    set points {}
    set walked 0.0
    set next $step
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        while {$length > 0 && $next <= $walked + $length} {
            set fraction [expr {($next - $walked) / $length}]
            lappend points [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
            set next [expr {$next + $step}]
        }
        set walked [expr {$walked + $length}]
    }
    return $points
}

# Insert a buffer ahead of the given load pins, at a point in um, and return its name. insert_buffer appends a
# number to the names that it is given.
proc buffer_ahead {cell loads point prefix} {
    set net [get_nets -of_objects [lindex $loads 0]]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $point \
        -buffer_name $prefix -net_name ${prefix}_net
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    return [get_full_name [get_cells -of_objects $driver]]
}

# Give each memory a clock buffer beside it, fed from the input of the nearest leaf buffer of its clock's register
# tree, so that the store and the queues are clocked with the registers around them. Hung on the leaves of the
# macro tree, they had shared buffers with clock gates up to 290 um away, and one queue's read clock had 400 ps of
# slew after routing. Hung on a register leaf itself, they loaded it, and the queues were clocked 64 to 70 ps after
# their registers.
set memories [dict create]
foreach entry $::memory_clock_pins {
    lassign $entry iterm root_name
    dict lappend memories [list [[$iterm getInst] getName] $root_name] $iterm
}
dict for {key iterms} $memories {
    lassign $key name root_name
    lassign [[lindex $iterms 0] getAvgXY] - x y
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_leaf_*_${root_name}_regs" [$inst getName]]} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} { error "gossamer_clock: no register leaf of $root_name for $name" }
    set loads {}
    foreach iterm $iterms {
        $iterm connect [[$best findITerm A] getNet]
        lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
    }
    estimate_parasitics -placement
    set buffer [buffer_ahead BUFx12f_ASAP7_75t_L $loads [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        memory_clkbuf]
    puts "gossamer_clock: $name clocked by $buffer beside it, fed as [$best getName]"

    # Find the registers that the memory talks to
    set found [dict create]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} { dict set found [get_full_name $start] $start }
        }
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end]] {
                if {[get_property $clock_pin is_register_clock]} { dict set found [get_full_name $clock_pin] $clock_pin }
            }
        }
    }
    set neighbours [dict values $found]

    # Feed the buffer from further up the tree while that brings the memory closer to their mean at the slow corner
    set input [[$block findInst $buffer] findITerm A]
    set offset [memory_offset $name $loads $neighbours $root_name]
    while {$offset > 10.0} {
        set feed [[$input getNet] getFirstOutput]
        if {$feed eq "NULL"} break
        set upper [[$feed getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} break
        set lower [$input getNet]
        $input disconnect
        $input connect [$upper getNet]
        estimate_parasitics -placement
        set moved [memory_offset $name $loads $neighbours $root_name]
        if {abs($moved) >= abs($offset)} {
            $input disconnect
            $input connect $lower
            estimate_parasitics -placement
            break
        }
        set offset $moved
    }
    puts [format "gossamer_clock: %s clocked %+.1f ps from the mean of its %d registers (slow)" $name $offset \
        [llength $neighbours]]
}

# Partition insertion delay from its views: the late rising clock tree path that write_timing_model carries on clk
set partitions {}
foreach entry $::partition_clock_pins {
    lappend partitions [[lindex $entry 0] getInst]
}
set master [[lindex $partitions 0] getMaster]
set corners {slow fast}
set partition_latency [dict create]
foreach corner $corners {
    set view ""
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[file tail $library] eq "[$master getName]_$corner.lib"} { set view $library }
    }
    if {$view eq ""} { error "gossamer_clock: no $corner view of [$master getName]" }
    set stream [open $view]
    set text [read $stream]
    close $stream
    set start [string first "max_clock_tree_path" $text [string first "pin(\"clk\")" $text]]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.eE+-]+)"\)} $text -> latency]} {
        error "gossamer_clock: no max_clock_tree_path on clk in $view"
    }
    dict set partition_latency $corner $latency
    puts "gossamer_clock: [$master getName] insertion delay $latency ps ($corner view)"
}

# Lay the partition branches along the channels
# One root buffer beside the clk port drives a trunk down the band and into the channel between the north copies,
# to a hub halfway between the north and the south clock pins. From there, four branches of equal length run along
# the channels to the pins. Both have a buffer every 40 um, so that a branch's delay rests on its cells rather
# than on the wire estimate, which read the builder's long macro-tree wires 43 to 180 ps slower than they were
# once routed. Branches of unequal length, 92 to 388 um from the port, moved apart by 40 ps between the flow's
# wire estimate and the platform's.
set root_net [$block findNet [lindex $::partition_clock_pins 0 1]]
set port [$block findBTerm [$root_net getName]]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units - 3.0}]]
set top_edge 0
set west_edge 1e9
set east_edge 0
set bottom_edge 1e9
foreach inst $partitions {
    set box [$inst getBBox]
    set top_edge [expr {max($top_edge, [$box yMax])}]
    set west_edge [expr {min($west_edge, [$box xMax])}]
    set east_edge [expr {max($east_edge, [$box xMin])}]
    set bottom_edge [expr {min($bottom_edge, [$box yMax])}]
}
set band_y [expr {$top_edge / double($units) + 4.0}]
set channel_x [expr {($west_edge + $east_edge) / 2.0 / $units}]
set channel_y [expr {$bottom_edge / double($units) + 6.0}]
set pins {}
set targets {}
set sum_y 0.0
foreach entry $::partition_clock_pins {
    lassign $entry iterm root_name
    $iterm connect $root_net
    lappend pins [get_pins [[$iterm getInst] getName]/clk]
    lassign [$iterm getAvgXY] - x y
    lappend targets [list [expr {$x / double($units)}] [expr {$y / double($units) + 2.0}]]
    set sum_y [expr {$sum_y + $y / double($units) + 2.0}]
}
set hub [list $channel_x [expr {$sum_y / [llength $targets]}]]
estimate_parasitics -placement
buffer_ahead BUFx16f_ASAP7_75t_L $pins $root partition_clkbuf
set load [get_pins [buffer_ahead BUFx16f_ASAP7_75t_L $pins $hub partition_clkbuf]/A]
foreach point [lreverse [points_along [waypoints $root $hub $band_y] 40.0]] {
    set load [get_pins [buffer_ahead BUFx12f_ASAP7_75t_L $load $point partition_clkbuf]/A]
}
foreach pin $pins target $targets {
    set turn_y [expr {[lindex $target 1] > [lindex $hub 1] ? $band_y : $channel_y}]
    set path [list $hub [list $channel_x $turn_y] [list [lindex $target 0] $turn_y] $target]
    set load [get_pins [buffer_ahead BUFx12f_ASAP7_75t_L $pin $target partition_clkbuf]/A]
    foreach point [lreverse [points_along $path 40.0]] {
        set load [get_pins [buffer_ahead BUFx12f_ASAP7_75t_L $load $point partition_clkbuf]/A]
    }
}
estimate_parasitics -placement

# Balance the partitions against the top's registers
# Each partition's registers must be clocked at the top registers' mean, so its pin must see the clock that much
# before it, less the view's insertion delay. The partition's own tree scales less from the slow to the fast corner
# than the top's, so the offset is balanced on its mean over both corners. Where a branch cannot arrive early
# enough, the whole top tree is delayed at its root; where it arrives early, buffers beside the pin delay it.
proc partition_offsets {pins latencies corners round} {
    set means [register_means clk $corners]
    set offsets {}
    foreach pin $pins {
        set sum 0.0
        set text ""
        foreach corner $corners {
            set offset [expr {[corner_arrival $pin clk $corner] + [dict get $latencies $corner] - [dict get $means $corner]}]
            set sum [expr {$sum + $offset}]
            append text [format " %s %+.1f" $corner $offset]
        }
        lappend offsets [expr {$sum / [llength $corners]}]
        puts [format "gossamer_clock: round %s, %s registers from the top's mean:%s ps" $round [get_full_name $pin] $text]
    }
    return $offsets
}
for {set round 0} {$round < 12} {incr round} {
    set offsets [partition_offsets $pins $partition_latency $corners $round]
    set latest [tcl::mathfunc::max {*}$offsets]
    if {$latest > 10.0} {
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && ![string match partition_clkbuf* [[$iterm getInst] getName]]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        for {set count [expr {max(1, int($latest / 16.0))}]} {$count > 0} {incr count -1} {
            set name [buffer_ahead BUFx16f_ASAP7_75t_L $loads $root clock_delaybuf]
            set root_net [[[$block findInst $name] findITerm Y] getNet]
            set loads [get_pins $name/A]
        }
        estimate_parasitics -placement
        continue
    }
    if {[tcl::mathfunc::min {*}$offsets] >= -8.0} break
    foreach pin $pins offset $offsets {
        if {$offset >= -8.0} continue
        lassign [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm clk] getAvgXY] - x y
        set point [list [expr {$x / double($units)}] [expr {$y / double($units) + 3.0}]]
        for {set count [expr {max(1, int(-$offset / 16.0))}]} {$count > 0} {incr count -1} {
            buffer_ahead BUFx4f_ASAP7_75t_L $pin $point partition_clkbuf
        }
    }
    estimate_parasitics -placement
}
partition_offsets $pins $partition_latency $corners final

# Give the distant ring_clk registers local buffers
# The ring_clk registers stand in two groups, beside the ring pins and in the band, and the builder's leaf nets
# reached them from buffers 35 to 150 um away in the channels. After routing, 43 of them had 83 to 110 ps of clock
# slew at the typical corner, against 60 ps. Registers more than 20 um from their leaf buffer now hang, in groups
# of 20 um squares, on a buffer of their own beside them.
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "ring_clk"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$iterm getAvgXY] - x y
    lassign [$driver getAvgXY] - driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 20 * $units} continue
    set key [list [[$iterm getNet] getName] [expr {$x / (20 * $units)}] [expr {$y / (20 * $units)}]]
    dict lappend groups $key [list $pin $x $y]
}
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
    set name [buffer_ahead BUFx12f_ASAP7_75t_L $loads $point ring_clkbuf]
    puts [format "gossamer_clock: %s drives %d ring_clk registers at (%.1f, %.1f)" $name $count {*}$point]
}
estimate_parasitics -placement

# Take the non-default rule off the clock ports' nets
# The tree builder gives its root nets double spacing, and the ports' nets start at pins that the IO placer sets
# on adjacent tracks. The fifth pass's detailed route kept two spacing markers between the ring_clk pin and the
# ring_in_data pins beside it on M5 through every pass after the 13th.
foreach port {clk ring_clk} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        puts "gossamer_clock: non-default rule taken off the $port port's net"
    }
}

# Give the distant clk registers local buffers as well (clock_leaf_buffers.tcl)
source $::env(PROJECT_ROOT)/flow/scripts/clock_leaf_buffers.tcl

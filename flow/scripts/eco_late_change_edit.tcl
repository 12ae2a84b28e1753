# Late change netlist edit

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set eco_added {}
set eco_used {}
set eco_touched [dict create]
set eco_pinned [dict create]

# Look up objects by name, and fail on a missing one
proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco_late_change: no instance $name" }
    return $inst
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco_late_change: no net $name" }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco_late_change: [$inst getName]/$pin is unconnected" }
    return $net
}

# Create a net, and note each net whose pins change
proc new_net {name} {
    global block eco_touched
    if {[$block findNet $name] ne "NULL"} { error "eco_late_change: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    dict set eco_touched $name $net
    return $net
}

proc touch {net} {
    global eco_touched
    dict set eco_touched [$net getName] $net
}

# Collect the free spares by master
set spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output ne "" && [$output getNet] eq "NULL"} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
puts "eco_late_change: [llength [concat {*}[dict values $spares]]] free spare cells"

# Take the nearest free spare of the master within reach of the anchor, or add a cell there. Spares up to 40 um
# away were slower than new cells beside the loads (TNS -27 ns against -14 ns on the tree's database), so the
# reach is 25 um unless a gate asks for less.
set spare_reach [expr {25 * $units}]
proc gate {master name anchor connections {reach ""}} {
    global block db spares spare_reach eco_added eco_used
    lassign $anchor x y
    set inst ""
    if {[dict exists $spares $master]} {
        set best_distance [expr {$reach eq "" ? $spare_reach : $reach}]
        foreach spare [dict get $spares $master] {
            lassign [$spare getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $best_distance} {
                set best_distance $distance
                set inst $spare
            }
        }
    }
    if {$inst ne ""} {
        dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $inst]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                $iterm disconnect
            }
        }
        lappend eco_used $inst
    } else {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "eco_late_change: no master $master" }
        if {[$block findInst $name] ne "NULL"} { error "eco_late_change: instance $name exists already" }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend eco_added $inst
    }
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_late_change: $master has no pin $pin" }
        $iterm connect $net
        touch $net
    }
    return $inst
}

# Put a gate at its anchor and keep it there, beside the base cells whose nets it loads or whose late signal it
# takes. A spare serves only if it stands at the anchor.
set near_reach [expr {2 * $units}]
proc fixed_gate {master name anchor connections} {
    global eco_pinned near_reach
    set inst [gate $master $name $anchor $connections $near_reach]
    dict set eco_pinned [$inst getName] 1
    return $inst
}

# Give the driver of a net, or an empty string
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Give the centre of the cells on a list of nets
proc anchor_of {nets} {
    set x 0.0
    set y 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "NONE"} continue
            lassign [$inst getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
            incr count
        }
    }
    if {$count == 0} { error "eco_late_change: no placed cell on [llength $nets] anchor nets" }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Give the centre of a list of cells
proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Find where to read each context's endpoint bits, on the base's timing before any change. The endpoint registers
# start the base's worst paths, so each bit is read from the buffer that repeats it with the most setup slack, and
# from the register itself only where no buffer does. A buffer that serves the scan chain alone is never taken.
set contexts 6
estimate_parasitics -placement
proc scan_only {net} {
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { return 0 }
    }
    return 1
}
set endpoint_copies [dict create]
for {set c 0} {$c < $contexts} {incr c} {
    for {set bit 0} {$bit < 2} {incr bit} {
        set register [inst_named "g_context\\\[$c\\\].u_stream_context.endpoint\\\[$bit\\\]\$_DFF_P_"]
        set copy [pin_net $register QN]
        set driver $register
        set best_slack ""
        foreach iterm [$copy getITerms] {
            set buffer [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
            set output [[$buffer findITerm Y] getNet]
            if {$output eq "NULL" || [scan_only $output]} continue
            set slack [get_property [sta::find_pin "[$buffer getName]/Y"] slack_max]
            if {$best_slack eq "" || $slack > $best_slack} {
                set best_slack $slack
                set best [list $output $buffer]
            }
        }
        if {$best_slack ne ""} { lassign $best copy driver }
        dict set endpoint_copies $c $bit [list $copy $driver]
        puts "eco_late_change: context $c endpoint bit $bit read from [$copy getName], driven by [$driver getName]"
    }
}

# Find the level inputs at the pop select
set popped_count {}
set settled_count {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend popped_count [net_named "u_fabric_port.pop_option\\\[[expr {259 + $bit}]\\\]"]
    lappend settled_count [net_named "u_fabric_port.count_settled\\\[$bit\\\]"]
}
set pop [net_named {u_stream_scheduler.loop_next\[116\]}]

# Take the queue's reset enable from the gate in front of the count's top bit
set count_top [inst_named {u_fabric_port.ingress_count\[6\]$_SDFF_PN0_}]
set reset_gate ""
foreach iterm [[pin_net $count_top D] getITerms] {
    if {[$iterm isOutputSignal]} { set reset_gate [$iterm getInst] }
}
if {$reset_gate eq "" || ![string match AND2* [[$reset_gate getMaster] getName]]} {
    error "eco_late_change: the D input of [$count_top getName] is not driven by an AND2"
}
set selected_top [net_named {u_fabric_port.pop_selected\[132\]}]
set reset_enable ""
foreach pin {A B} {
    set net [pin_net $reset_gate $pin]
    if {$net ne $selected_top} { set reset_enable $net }
}
if {$reset_enable eq ""} { error "eco_late_change: no reset enable at [$reset_gate getName]" }
puts "eco_late_change: queue reset enable [$reset_enable getName] from [$reset_gate getName]"

# Compare each count option with the priority level of 48
set level_anchor [anchor_of [concat $popped_count $settled_count]]
lassign $settled_count s0 s1 s2 s3 s4 s5 s6
lassign $popped_count p0 p1 p2 p3 p4 p5 p6
set level_settled [new_net u_fabric_port.level_settled]
fixed_gate AO21x1_ASAP7_75t_R eco_level_settled $level_anchor [dict create A1 $s5 A2 $s4 B $s6 Y $level_settled]
set level_popped_any [new_net u_fabric_port.level_popped_any]
fixed_gate AO21x1_ASAP7_75t_R eco_level_popped_any $level_anchor [dict create A1 $p5 A2 $p4 B $p6 Y $level_popped_any]

# The popped option holds the count less one, which wraps to all ones for an empty queue. The level on it
# excludes all ones, so that it equals count > 48 before the subtraction.
set popped_low_ones [new_net u_fabric_port.popped_low_ones]
fixed_gate AND4x1_ASAP7_75t_R eco_popped_low_ones $level_anchor [dict create A $p0 B $p1 C $p2 D $p3 Y $popped_low_ones]
set popped_high_ones [new_net u_fabric_port.popped_high_ones]
fixed_gate AND3x1_ASAP7_75t_R eco_popped_high_ones $level_anchor [dict create A $p4 B $p5 C $p6 Y $popped_high_ones]
set popped_unwrapped [new_net u_fabric_port.popped_unwrapped]
fixed_gate NAND2x1_ASAP7_75t_R eco_popped_unwrapped $level_anchor [dict create A $popped_low_ones B $popped_high_ones Y $popped_unwrapped]
set level_popped [new_net u_fabric_port.level_popped]
fixed_gate AND2x2_ASAP7_75t_R eco_level_popped $level_anchor [dict create A $level_popped_any B $popped_unwrapped Y $level_popped]

# Find the ingress head registers
set head_flops [list [inst_named {u_fabric_port.slot_valid\[0\]$_SDFF_PN0_}] [inst_named {u_fabric_port.slot_routed\[0\]$_DFF_P_}]]
for {set bit 0} {$bit < 3} {incr bit} {
    lappend head_flops [inst_named "u_fabric_port.ingress_head_context\\\[$bit\\\]\$_DFF_P_"]
}
set head_nets {}
foreach inst $head_flops { lappend head_nets [pin_net $inst QN] }
lassign $head_nets valid_n routed_n
set context_n [lrange $head_nets 2 end]
set head_anchor [centre_of $head_flops]

# Take a spare scan flop for the flag if one stands within reach of the head registers, which read it, or
# add one beside them. The flop gets the name that the ECO revision's synthesis gives the register.
set flop_name {u_fabric_port.ingress_priority$_SDFF_PN0_}
if {[$block findInst $flop_name] ne "NULL"} { error "eco_late_change: instance $flop_name exists already" }
set flop ""
set best_distance $spare_reach
set spare_flops [expr {[dict exists $spares SDFHx1_ASAP7_75t_R] ? [dict get $spares SDFHx1_ASAP7_75t_R] : {}}]
foreach spare $spare_flops {
    lassign [$spare getLocation] x y
    set distance [expr {abs($x - [lindex $head_anchor 0]) + abs($y - [lindex $head_anchor 1])}]
    if {$distance <= $best_distance} {
        set best_distance $distance
        set flop $spare
    }
}
if {$flop ne ""} {
    puts "eco_late_change: [$flop getName] becomes $flop_name"
    foreach iterm [$flop getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
    $flop rename $flop_name
    lappend eco_used $flop
} else {
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $flop_name]
    $flop setLocation {*}$head_anchor
    $flop setPlacementStatus PLACED
    lappend eco_added $flop
    puts "eco_late_change: no spare scan flop within reach of the head registers, $flop_name added"
}
set priority_n [new_net u_fabric_port.ingress_priority_n]
[$flop findITerm QN] connect $priority_n

# Select by the pop and clear on the queue's reset beside the pop's driver, since the pop comes last
set pop_anchor [[driver_of $pop] getLocation]
set pop_n [new_net u_fabric_port.pop_n]
fixed_gate INVx1_ASAP7_75t_SL eco_pop_n $pop_anchor [dict create A $pop Y $pop_n]
set pop_copy [new_net u_fabric_port.pop_copy]
fixed_gate INVx1_ASAP7_75t_SL eco_pop_copy $pop_anchor [dict create A $pop_n Y $pop_copy]
set level_next [new_net u_fabric_port.level_next]
fixed_gate AO22x2_ASAP7_75t_SL eco_level_next $pop_anchor [dict create A1 $pop_copy A2 $level_popped B1 $pop_n B2 $level_settled Y $level_next]
set priority_next [new_net u_fabric_port.ingress_priority_next]
fixed_gate AND2x4_ASAP7_75t_SL eco_priority_next $pop_anchor [dict create A $reset_enable B $level_next Y $priority_next]
[$flop findITerm D] connect $priority_next

# Find the scan input or scan output that a net reaches, through port and hold buffers. The search goes 24 buffers
# deep, as the project's chain check does: the seventh pass's repair put eight hold buffers in series on one link of
# chain 9 (g_context[3].u_stream_context.color[4] to g_context[1].u_stream_context.color[4]), and a search of eight
# stopped the edit with "chain 9 reaches no scan output".
proc scan_successor {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
        set following {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $iterm] }
                set output [$inst findITerm Y]
                if {[regexp {^(BUF|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend following [$output getNet]
                }
            }
        }
        set nets $following
    }
    return {}
}

# Walk the clk chains from their scan inputs
set clk_chains 15
set chain_of [dict create]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "eco_late_change: no net on scan_in\[$chain\]" }
    set net [$scan_in getNet]
    set length 0
    while {[lindex [set step [scan_successor $net]] 0] eq "flop"} {
        set member [[lindex $step 1] getInst]
        dict set chain_of [$member getName] $chain
        set net [pin_net $member QN]
        incr length
    }
    if {[lindex $step 0] ne "port"} { error "eco_late_change: chain $chain reaches no scan output" }
    puts "eco_late_change: chain $chain holds $length flops up to [[lindex $step 1] getName]"
}

# Find the chain flops on each leaf of the clk tree, leaving out a synchroniser's first stages
set leaf_flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_clk(_regs)?$} [$inst getName]]} continue
    foreach iterm [[pin_net $inst Y] getITerms] {
        set sink [$iterm getInst]
        if {![dict exists $chain_of [$sink getName]] || [regexp {\.meta(\$_\w+_)?$} [$sink getName]]} continue
        dict lappend leaf_flops [$inst getName] $sink
    }
}
if {[dict size $leaf_flops] == 0} { error "eco_late_change: no leaf of the clk tree drives a chain flop" }

# Hang the flag on the nearest such leaf
lassign [$flop getLocation] flop_x flop_y
set leaf ""
set best_distance 1e18
foreach name [dict keys $leaf_flops] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set leaf $inst
    }
}
set leaf_net [pin_net $leaf Y]
[$flop findITerm CLK] connect $leaf_net
touch $leaf_net
puts "eco_late_change: $flop_name clocked by [$leaf getName], [expr {$best_distance / double($units)}] um away"

# Insert the flag into the chain after the nearest flop on the same leaf
set previous ""
set best_distance 1e18
foreach inst [dict get $leaf_flops [$leaf getName]] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set previous $inst
    }
}
lassign [scan_successor [pin_net $previous QN]] kind successor
if {$kind eq ""} { error "eco_late_change: [$previous getName] reaches no scan input" }
set shift_net [$successor getNet]
$successor disconnect
$successor connect $priority_n
set next_name [expr {$kind eq "flop" ? [[$successor getInst] getName] : [$successor getName]}]
[$flop findITerm SI] connect $shift_net
[$flop findITerm SE] connect [pin_net $previous SE]
touch $shift_net
touch [pin_net $previous SE]
touch [pin_net $previous QN]
puts "eco_late_change: chain [dict get $chain_of [$previous getName]], [$previous getName] -> $flop_name -> $next_name"

# Read the base synthesis, since the floorplan removed its buffers and some write_ahead names with them
set netlist_file [file join $::env(RESULTS_DIR) .. base 1_2_yosys.v]
if {![file exists $netlist_file]} { error "eco_late_change: no base netlist $netlist_file" }
set channel [open $netlist_file]
set netlist [read $channel]
close $channel

proc literal {text} {
    regsub -all {[][\\.$^*+?(){}|]} $text {\\&}
}

# Find the database net of a synthesized net, through buffers that the floorplan removed
proc database_net {verilog_name} {
    global block netlist
    if {[string index $verilog_name 0] eq "\\"} {
        set name [string map {[ \\[ ] \\]} [string trim [string range $verilog_name 1 end]]]
    } else {
        set name $verilog_name
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    set pattern {\n\s*BUF\w*\s+\S+\s*\(\s*\.A\((\\\S+ |[^\s)]+)\),\s*\.Y\(}
    append pattern [literal $verilog_name] {\)}
    if {[regexp $pattern $netlist -> input]} {
        return [database_net $input]
    }
    return ""
}

# Find the net of one order bit, or none where synthesis left it unread
proc order_net {k} {
    global netlist
    set verilog_name "\\u_stream_scheduler.write_ahead\[$k\] "
    set net [database_net $verilog_name]
    if {$net ne ""} { return $net }
    set uses [regexp -all [literal $verilog_name] $netlist]
    set declarations [regexp -all "wire [literal $verilog_name]" $netlist]
    if {$uses - $declarations > 1} {
        error "eco_late_change: write_ahead\[$k\] has readers in synthesis and no net in the database"
    }
    return ""
}

# Give the net that an inverter turns into this one, behind any repair buffers
proc inverted_from {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} { return "" }
    set net [pin_net $driver A]
    while {[set driver [driver_of $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set net [pin_net $driver A]
    }
    return $net
}

# Pair each order bit with its mirror, which is its inverse
set order_pairs {}
set order_nets {}
for {set i 0} {$i < $contexts} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $contexts} {incr j} {
        set upper [order_net [expr {$i * $contexts + $j}]]
        set lower [order_net [expr {$j * $contexts + $i}]]
        if {$upper eq "" && $lower eq ""} { error "eco_late_change: no order net for contexts $i and $j" }
        lappend order_pairs [list $i $j $upper $lower]
        lappend order_nets {*}[concat $upper $lower]
    }
}
set first_anchor [anchor_of $order_nets]

# Qualify the ingress head with the flag beside the head registers, whose outputs reach far. The gates from here
# to the ranked order nets, and those of the flag's select, are SLVT, because they lengthen the write pick and
# the pop, which close the scheduler loop at SS.
set head_ready [new_net u_stream_scheduler.ingress_head_ready]
fixed_gate NOR3x1_ASAP7_75t_SL eco_head_ready $head_anchor [dict create A $priority_n B $valid_n C $routed_n Y $head_ready]

# Load each head context register with one small inverter and decode from its output and a second inverter's, to
# keep the registers' own paths in the base as fast as they were
set context {}
set context_n_copy {}
for {set bit 0} {$bit < 3} {incr bit} {
    set net [new_net "u_stream_scheduler.ingress_head_context\\\[$bit\\\]"]
    fixed_gate INVx1_ASAP7_75t_SL eco_head_context_$bit $head_anchor [dict create A [lindex $context_n $bit] Y $net]
    lappend context $net
    set net_n [new_net "u_stream_scheduler.ingress_head_context_n\\\[$bit\\\]"]
    fixed_gate INVx1_ASAP7_75t_SL eco_head_context_n_$bit $head_anchor [dict create A $net Y $net_n]
    lappend context_n_copy $net_n
}

# Mark the fabric context that the ingress head belongs to, decoding at the head and combining at the order. A
# buffer beside the head drives each decoded context across the band to the order.
set first {}
set first_n {}
for {set c 0} {$c < $contexts} {incr c} {
    set literal {}
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend literal [lindex [expr {($c >> $bit) & 1 ? $context : $context_n_copy}] $bit]
    }
    set head_match [new_net "u_stream_scheduler.ingress_head_match\\\[$c\\\]"]
    fixed_gate AND4x2_ASAP7_75t_SL eco_head_match_$c $head_anchor \
        [dict create A $head_ready B [lindex $literal 0] C [lindex $literal 1] D [lindex $literal 2] Y $head_match]
    set head_buffered [new_net "u_stream_scheduler.ingress_head_match_buffered\\\[$c\\\]"]
    fixed_gate BUFx6f_ASAP7_75t_SL eco_head_match_buffer_$c $head_anchor [dict create A $head_match Y $head_buffered]
    lassign [dict get $endpoint_copies $c 0] endpoint_n0 driver0
    lassign [dict get $endpoint_copies $c 1] endpoint_n1 driver1
    set fabric [new_net "u_stream_scheduler.context_fabric\\\[$c\\\]"]
    set endpoint_anchor [centre_of [list $driver0 $driver1]]
    fixed_gate NOR2x1_ASAP7_75t_SL eco_context_fabric_$c $endpoint_anchor [dict create A $endpoint_n0 B $endpoint_n1 Y $fabric]
    set net_n [new_net "u_stream_scheduler.ingress_first_n\\\[$c\\\]"]
    gate NAND2x2_ASAP7_75t_SL eco_ingress_first_n_$c $first_anchor [dict create A $head_buffered B $fabric Y $net_n]
    set net [new_net "u_stream_scheduler.ingress_first\\\[$c\\\]"]
    gate AND2x4_ASAP7_75t_SL eco_ingress_first_$c $first_anchor [dict create A $head_buffered B $fabric Y $net]
    lappend first $net
    lappend first_n $net_n
}

# Tell whether every register that a cell feeds is a write pointer register. The write pointer keeps the base
# revision's rule, so its first ready context is still found in the plain order, which synthesis took from the
# same kept nets as the write picks.
proc pointer_only {inst} {
    set seen [dict create]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} { return 0 }
            if {[$master findMTerm CLK] ne "NULL"} {
                if {![string match {u_stream_scheduler.write_from\\\[*} [$load getName]]} { return 0 }
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return 1
}

# Tell whether a net reaches a write pointer load through repeaters alone
proc reaches_pointer {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[pointer_only $inst]} { return 1 }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [reaches_pointer [pin_net $inst Y]]} { return 1 }
    }
    return 0
}

# Hand the write pointer loads behind a ranked repeater to a copy of the repeater on the plain order. The mirror
# inverter of an order net is such a repeater, and its copy drives write_order under the mirror's index.
set pointer_copies 0
proc keep_plain {ranked plain k} {
    global pointer_copies
    foreach iterm [$ranked getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} continue
        set output [pin_net $inst Y]
        if {![reaches_pointer $output]} continue
        incr pointer_copies
        if {[regexp {write_ahead\\\[([0-9]+)\\\]$} [$output getName] -> m]} {
            set copy [new_net "u_stream_scheduler.write_order\\\[$m\\\]"]
        } else {
            set copy [new_net "u_stream_scheduler.write_order_copy_$pointer_copies"]
        }
        set moved 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [pointer_only [$load getInst]]} {
                $load disconnect
                $load connect $copy
                incr moved
            }
        }
        touch $output
        gate $master eco_write_order_copy_$pointer_copies [anchor_of [list $plain]] [dict create A $plain Y $copy]
        puts "eco_late_change: [$inst getName] ($master) copied on [$plain getName] for $moved write pointer loads of [$output getName]"
        keep_plain $output $copy $k
    }
}

# Rank the marked context first: the old order keeps its driver under a new name, and the write picks' loads move
# to the ranked net, which takes the name write_ahead as in the ECO revision's netlist. The write pointer's loads
# stay on the plain order.
proc rank {net i j} {
    global block contexts first first_n
    set k [expr {$i * $contexts + $j}]
    set name "u_stream_scheduler.write_ahead\\\[$k\\\]"
    set order_name "u_stream_scheduler.write_order\\\[$k\\\]"
    if {[$block findNet $order_name] ne "NULL"} { error "eco_late_change: net $order_name exists already" }
    set loads {}
    set pointer_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[pointer_only [$iterm getInst]]} {
            incr pointer_loads
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} { error "eco_late_change: order net [$net getName] has no write pick loads" }
    $net rename $order_name
    set ranked [new_net $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $ranked
    }
    gate AO21x2_ASAP7_75t_SL eco_write_ahead_$k [anchor_of [list $net]] \
        [dict create A1 $net A2 [lindex $first_n $i] B [lindex $first $j] Y $ranked]
    puts "eco_late_change: write_ahead\[$k\] has [llength $loads] write pick loads, $pointer_loads write pointer loads stay on write_order\[$k\]"
    keep_plain $ranked $net $k
}

# A mirror that is the inverter of its order net follows the ranking, because at most one context is marked.
# Its write pointer loads are moved to a copy of the inverter on the plain order.
foreach pair $order_pairs {
    lassign $pair i j upper lower
    set k [expr {$i * $contexts + $j}]
    set m [expr {$j * $contexts + $i}]
    if {$lower eq ""} {
        rank $upper $i $j
        puts "eco_late_change: write_ahead\[$k\] ranked, write_ahead\[$m\] is unread"
    } elseif {$upper eq ""} {
        rank $lower $j $i
        puts "eco_late_change: write_ahead\[$m\] ranked, write_ahead\[$k\] is unread"
    } elseif {[inverted_from $lower] eq $upper} {
        rank $upper $i $j
        puts "eco_late_change: write_ahead\[$k\] ranked, write_ahead\[$m\] follows by its inverter"
    } elseif {[inverted_from $upper] eq $lower} {
        rank $lower $j $i
        puts "eco_late_change: write_ahead\[$m\] ranked, write_ahead\[$k\] follows by its inverter"
    } else {
        rank $upper $i $j
        rank $lower $j $i
        puts "eco_late_change: write_ahead\[$k\] and write_ahead\[$m\] ranked"
    }
}

# Find the bank state registers of the scheduler
set banks 16
set hold_flops {}
set open_flops {}
set free_flops {}
for {set b 0} {$b < $banks} {incr b} {
    lappend hold_flops [inst_named "u_stream_scheduler.hold\\\[$b\\\]\$_SDFF_PN0_"]
    lappend open_flops [inst_named "u_stream_scheduler.bank_open\\\[$b\\\]\$_SDFF_PN1_"]
    lappend free_flops [inst_named "u_stream_scheduler.bank_free\\\[$b\\\]\$_SDFF_PN1_"]
}
set bank_anchor [centre_of [concat $hold_flops $open_flops]]

# Repeat the pop beside its driver for the bank registers. Loaded directly, the wire to them took 24 ps from the
# base's pop paths into the fabric port.
set hold_pop [new_net u_stream_scheduler.hold_pop]
fixed_gate BUFx4f_ASAP7_75t_SL eco_hold_pop $pop_anchor [dict create A $pop Y $hold_pop]

# Give the reset gate in front of a bank register, with its reset input and its late select input
proc reset_gate {flop master} {
    set reset_gate [driver_of [pin_net $flop D]]
    if {$reset_gate eq "" || ![string match $master* [[$reset_gate getMaster] getName]]} {
        error "eco_late_change: the D input of [$flop getName] is not driven by $master"
    }
    set selected ""
    set reset ""
    foreach pin {A B} {
        set net [pin_net $reset_gate $pin]
        set driver [driver_of $net]
        if {$driver ne "" && [string match u_stream_scheduler.u_ready_select/* [$driver getName]]} {
            set selected $net
        } else {
            set reset $net
        }
    }
    if {$selected eq "" || $reset eq ""} { error "eco_late_change: no late select input at [$reset_gate getName]" }
    return [list $reset_gate $reset $selected]
}

# Find each bank register's reset gate before any change, with its place
set hold_gates {}
set open_gates {}
for {set b 0} {$b < $banks} {incr b} {
    lappend hold_gates [reset_gate [lindex $hold_flops $b] AND2]
    lappend open_gates [reset_gate [lindex $open_flops $b] OR2]
}

# Decode the hold clear, a pop at the priority level, once for each group of four banks, beside the gates that it
# loads. Decoded once for all sixteen banks, each of the two clear nets carried about 70 fF of routed wire; the
# clear reached the open flags' gates with a slew of 0.41 ns and the path into bank_open[2] missed setup by 382 ps
# at SS (run gossamer-eco-5). The groups are the gates in order of their x place, four to a group.
set priority [new_net u_stream_scheduler.ingress_priority]
gate INVx3_ASAP7_75t_SL eco_ingress_priority $bank_anchor [dict create A $priority_n Y $priority]
set group_size 4
proc clear_groups {gates} {
    global group_size
    set placed {}
    for {set b 0} {$b < [llength $gates]} {incr b} {
        lassign [[lindex $gates $b 0] getLocation] x y
        lappend placed [list $b $x $y]
    }
    set groups {}
    set members {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $placed]] {
        lappend members $entry
        if {[llength $members] == $group_size} {
            lappend groups $members
            set members {}
        }
    }
    if {[llength $members] > 0} { lappend groups $members }
    return $groups
}
proc group_anchor {members} {
    set x 0
    set y 0
    foreach entry $members {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
set clear_n_of {}
set group 0
foreach members [clear_groups $hold_gates] {
    set clear_n [new_net u_stream_scheduler.hold_clear_n_$group]
    fixed_gate NAND2x2_ASAP7_75t_SL eco_hold_clear_n_$group [group_anchor $members] \
        [dict create A $hold_pop B $priority Y $clear_n]
    foreach entry $members { dict set clear_n_of [lindex $entry 0] $clear_n }
    puts "eco_late_change: hold clear group $group serves banks [lmap entry $members {lindex $entry 0}]"
    incr group
}
set clear_of {}
set group 0
foreach members [clear_groups $open_gates] {
    set clear [new_net u_stream_scheduler.hold_clear_$group]
    fixed_gate AND2x2_ASAP7_75t_SL eco_hold_clear_$group [group_anchor $members] \
        [dict create A $hold_pop B $priority Y $clear]
    foreach entry $members { dict set clear_of [lindex $entry 0] $clear }
    puts "eco_late_change: open clear group $group serves banks [lmap entry $members {lindex $entry 0}]"
    incr group
}

# Clear every hold at such a pick, and open each bank that will be free. The open flags are registered from the
# holds, so without the second term bank_open would differ from bank_free and not hold. Each register's reset
# gate is replaced by one gate that takes the clear as well, because the late select already ends at these D
# inputs and a gate behind the reset gate costs 25 ps on the loop.
set eco_removed {}
for {set b 0} {$b < $banks} {incr b} {
    set hold_flop [lindex $hold_flops $b]
    set hold_next [pin_net $hold_flop D]
    lassign [lindex $hold_gates $b] hold_gate hold_reset hold_selected
    set anchor [$hold_gate getLocation]
    lappend eco_removed [$hold_gate getName]
    odb::dbInst_destroy $hold_gate
    touch $hold_reset
    touch $hold_selected
    fixed_gate AND3x1_ASAP7_75t_SL eco_hold_cleared_$b $anchor \
        [dict create A $hold_reset B $hold_selected C [dict get $clear_n_of $b] Y $hold_next]

    set open_flop [lindex $open_flops $b]
    set open_next [pin_net $open_flop D]
    lassign [lindex $open_gates $b] open_gate open_reset open_selected
    lassign [reset_gate [lindex $free_flops $b] OR2] free_gate free_reset free_selected
    set anchor [$open_gate getLocation]
    lappend eco_removed [$open_gate getName]
    odb::dbInst_destroy $open_gate
    touch $open_reset
    touch $open_selected
    fixed_gate AO211x2_ASAP7_75t_SL eco_bank_opened_$b $anchor \
        [dict create A1 [dict get $clear_of $b] A2 $free_selected B $open_reset C $open_selected Y $open_next]
}
puts "eco_late_change: $banks holds cleared and $banks open flags opened at a pop at the priority level, [llength $eco_removed] reset gates replaced"

puts "eco_late_change: [llength $eco_added] cells added, [llength $eco_used] spares used, $pointer_copies repeaters copied for the write pointer"

# Place each added gate at the centre of the cells that it connects, twice so that chained gates settle
foreach pass {1 2} {
    foreach inst $eco_added {
        if {$inst eq $flop || [dict exists $eco_pinned [$inst getName]]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend nets [$iterm getNet] }
        }
        lassign [anchor_of $nets] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Legalize the added cells alone: every other placed cell is locked for the step
set locked {}
set added [dict create]
foreach inst $eco_added { dict set added [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
# Keep two sites free beside each new cell: packed into the gaps next to the write picker, the change left 554
# markers among the kept wires after twenty passes
set_placement_padding -instances [get_cells [lmap inst $eco_added {$inst getName}]] -left 2 -right 2
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Report the cells of the change
foreach inst $eco_added {
    lassign [$inst getLocation] x y
    puts [format "eco_late_change: added %-28s %-22s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
foreach inst $eco_used {
    lassign [$inst getLocation] x y
    puts [format "eco_late_change: used  %-28s %-22s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
puts "eco_late_change: [llength $eco_added] cells added, [llength $eco_used] spares used, [llength $eco_removed] removed, [dict size $eco_touched] nets touched"

# Floorplan and scan check
#
# openroad -exit scripts/check_floorplan.tcl, with LEVEL (bank_group or gossamer), FLOOR_DB (the floorplan
# database), PLACED_DB (a placed or later database) and FLOW_CONFIG (the level's config.mk) in the environment.

set level $::env(LEVEL)
set passed 0
set failed 0

# Report one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Read the level's flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $config

# Check the routing layers of the settings
set top_layer [dict get {bank_group M5 gossamer M7} $level]
set layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
verdict "routing layers" [expr {$layer eq $top_layer}] "MAX_ROUTING_LAYER $layer, planned $top_layer"

# Measure the outline and the starting utilization on the floorplan
puts "check_floorplan: reading $::env(FLOOR_DB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(FLOOR_DB)
set block [[$db getChip] getBlock]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master getType] eq "BLOCK"} { lappend macros $inst }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * [$core dy] / $units / $units)}]
if {$level eq "bank_group"} {
    verdict "aspect ratio" [expr {abs($width / $height - 1.5) < 0.01}] [format "%.3f x %.3f um, %.3f:1" $width $height [expr {$width / $height}]]
    verdict "starting utilization" [expr {abs($utilization - 52.0) <= 1.0}] [format "%.1f%% of the core, planned 52%%" $utilization]
}

# Check the macros' places and orientations
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
if {$level eq "bank_group"} {
    set bad {}
    foreach inst $macros {
        regexp {^u_(west|east)_bank([01])\.} [$inst getName] -> pair index
        set want [expr {$index == 0 ? "MY" : "R0"}]
        lassign [$inst getLocation] x y
        if {[$inst getOrient] ne $want || $y != 0} {
            lappend bad "[$inst getName] [$inst getOrient] at y [expr {$y / $units}]"
        }
    }
    verdict "bank orientation" [expr {[llength $macros] == 4 && ![llength $bad]}] \
        "[llength $macros] banks, bank 0 of each pair MY, bank 1 R0, flush south [join $bad {; }]"
} else {
    set bad {}
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "bank_group"} continue
        lassign [$inst getLocation] x y
        lappend partitions [list [$inst getName] [expr {$x / $units}] [expr {$y / $units}] [$inst getOrient] \
            [expr {[[$inst getBBox] xMax] / $units}] [expr {[[$inst getBBox] yMax] / $units}]]
    }
    set partitions [lsort -index 0 $partitions]
    set xs [lsort -real -unique [lmap p $partitions {lindex $p 1}]]
    set ys [lsort -real -unique [lmap p $partitions {lindex $p 2}]]
    set channels {}
    if {[llength $partitions] == 4 && [llength $xs] == 2 && [llength $ys] == 2} {
        set west_right [lindex [lsort -real -index 4 [lsearch -all -inline -real -index 1 $partitions [lindex $xs 0]]] end 4]
        set south_top [lindex [lsort -real -index 5 [lsearch -all -inline -real -index 2 $partitions [lindex $ys 0]]] end 5]
        set channels [list [expr {[lindex $xs 1] - $west_right}] [expr {[lindex $ys 1] - $south_top}]]
        foreach partition $partitions {
            set want [expr {[lindex $partition 1] == [lindex $xs 0] ? "R0" : "MY"}]
            if {[lindex $partition 3] ne $want} { lappend bad "[lindex $partition 0] [lindex $partition 3]" }
        }
    }
    verdict "partition array" [expr {[llength $channels] == 2 && ![llength $bad]}] \
        "[llength $partitions] partitions in 2 x 2, west R0, east MY [join $bad {; }]"
    set misplaced {}
    set band_bottom [expr {[lindex $ys 1] + [lindex $partitions 0 5] - [lindex $partitions 0 2]}]
    foreach inst $macros {
        set name [[$inst getMaster] getName]
        if {$name eq "bank_group"} continue
        set box [$inst getBBox]
        set want [expr {$name eq "fakeregfile_64x64" ? "MY" : "R0"}]
        if {[$box yMin] / $units < $band_bottom || [$inst getOrient] ne $want ||
            ($name eq "fakeregfile_64x64" && [$box xMax] / $units > $width / 5.0)} {
            lappend misplaced "[$inst getName] [$inst getOrient] at ([expr {[$box xMin] / $units}], [expr {[$box yMin] / $units}])"
        }
    }
    verdict "band memories" [expr {![llength $misplaced]}] \
        "store R0 and queues MY at the west end, all in the band above [format %.2f $band_bottom] um [join $misplaced {; }]"
    verdict "partition channels" [expr {[llength $channels] == 2 && [tcl::mathfunc::max {*}$channels] <= 12.0 + 1e-6 && [tcl::mathfunc::min {*}$channels] >= 0}] \
        "channels [join [lmap c $channels {format %.2f $c}] {, }] um, at most 12"
}

# Check the pin sides on the placed design
puts "check_floorplan: reading $::env(PLACED_DB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PLACED_DB)
set block [[$db getChip] getBlock]
set sides [dict create]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {$layer ne [expr {$level eq "bank_group" ? "M5" : "M9"}]} { lappend misplaced "$name on $layer" }
            continue
        }
        set side [expr {$y >= $height - 1.0 ? "north" : $y <= 1.0 ? "south" : $x <= 1.0 ? "west" : $x >= $width - 1.0 ? "east" : "inside"}]
        dict set sides $name [list $side $x $layer]
    }
}
if {$level eq "bank_group"} {
    set bank_width [expr {[[$db findMaster fakeram_256x128] getWidth] / $units}]
    set channel [expr {($width - 4 * $bank_width) / 2.0}]
    dict for {name place} $sides {
        lassign $place side x layer
        set low [expr {[string match west_* $name] ? $bank_width : [string match east_* $name] ? 3 * $bank_width + $channel : $bank_width + $channel}]
        set high [expr {[string match west_* $name] ? $bank_width + $channel : [string match east_* $name] ? $width - $bank_width : 3 * $bank_width + $channel}]
        if {$side ne "north" || $x < $low || $x > $high || $layer ne "M5"} {
            lappend misplaced "$name $side at x [format %.2f $x] on $layer"
        }
    }
} else {
    dict for {name place} $sides {
        lassign $place side x layer
        set want [expr {[string match core_* $name] || $name in {clk rst_n} ? "north" : [string match fabric_* $name] ? "west" : "south"}]
        if {$side ne $want} { lappend misplaced "$name $side, planned $want" }
        if {[string match ring_* $name] && abs($x - $width / 2.0) > 20.0} { lappend misplaced "$name at x [format %.2f $x], off the central channel" }
    }
}
verdict "pin sides" [expr {[dict size $sides] > 0 && ![llength $misplaced]}] \
    "[dict size $sides] signal pins [join [lrange $misplaced 0 4] {; }]"

# Check the keep-outs around macros
set intruders {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macro_boxes [$inst getBBox] }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $halo_x * $units && [$box xMin] < [$macro xMax] + $halo_x * $units &&
            [$box yMax] > [$macro yMin] - $halo_y * $units && [$box yMin] < [$macro yMax] + $halo_y * $units} {
            lappend intruders [$inst getName]
        }
    }
}
verdict "macro keep-out" [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $halo_x x $halo_y um of a macro [join [lrange $intruders 0 4] {, }]"

# Search a net's fanout through buffers and inverters for the scan flop whose SI it reaches, or else an output
# port, a scan output first. Only a scan connection reaches an SI pin, so a flop found at any depth wins over a port: a flop that also
# drives an output port through a buffer would otherwise end the chain there.
proc follow {net} {
    set nets [list $net]
    set port ""
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {[regexp {^(BUF|INV|HB)} $master]} { lappend next [[$inst findITerm Y] getNet] }
            }
            # Prefer a scan output to a functional one, since a chain's last flop can also drive a core port
            # through an inverter, nearer than the buffers to its scan output
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "OUTPUT"} continue
                if {$port eq "" || ([string match {scan_out*} [$bterm getName]] && ![string match {scan_out*} [$port getName]])} {
                    set port $bterm
                }
            }
        }
        set nets [lsearch -all -inline -not -exact $next NULL]
    }
    if {$port ne ""} { return [list port $port] }
    return {none {}}
}

# Trace each scan chain from its scan_in port
set chain_lengths {}
set problems {}
set seen [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set length 0
    lassign [follow [$bterm getNet]] kind object
    while {$kind eq "flop"} {
        if {[dict exists $seen [$object getName]]} { lappend problems "loop at [$object getName]"; break }
        dict set seen [$object getName] $chain
        incr length
        lassign [follow [[$object findITerm QN] getNet]] kind object
    }
    if {$length > 0 && !($kind eq "port" && [$object getName] eq "scan_out\[$chain\]")} {
        lappend problems "chain $chain ends away from scan_out\[$chain\]"
    }
    if {$length > 500} { lappend problems "chain $chain holds $length flops" }
    if {$length > 0} { lappend chain_lengths $length }
}
# Count the scan flops, leaving out the spare flops of the late change
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[dict size $seen] != $scan_flops} { lappend problems "[expr {$scan_flops - [dict size $seen]}] scan flops on no chain" }
verdict "scan chains" [expr {[llength $chain_lengths] > 0 && ![llength $problems]}] \
    "[llength $chain_lengths] chains, longest [tcl::mathfunc::max 0 {*}$chain_lengths] flops, $scan_flops scan flops [join $problems {; }]"

# Check that no signal wire runs above the top routing layer
set top_number [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} continue
        if {[[$decoder getLayer] getRoutingLevel] > $top_number} { incr high_wires; break }
    }
}
verdict "routed layers" [expr {$high_wires == 0}] "$high_wires signal nets above $top_layer"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

# Floorplan utilization and channel check

set level $::env(CHANNEL_LEVEL)
set misses 0

read_db $::env(CHANNEL_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(CHANNEL_ODB)" }
set units [expr {double([$block getDbUnitsPerMicron])}]
puts "channel_check: $level from $::env(CHANNEL_ODB)"

proc miss {text} {
    global misses
    incr misses
    puts "channel_check: MISS $text"
}

proc microns {value} {
    global units
    return [expr {$value / $units}]
}

# Sum the areas of logic cells and macros; taps, fillers and decaps carry no function
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[string match u_bank_group_* [$inst getName]]} { lappend blocks $inst }
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} { error "no core area (no rows) in $::env(CHANNEL_ODB)" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
puts [format "channel_check: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, core %.1f um2" \
    $width $height $cell_area $macro_area $core_area]
puts [format "FIGURE utilization_pct_%s %.2f" $level $utilization]

# Partition outline and starting utilization
if {$level eq "bank_group"} {
    set target 52.0
    set tolerance 1.0
    if {abs($utilization - $target) > $tolerance} {
        miss [format "utilization %.2f%%, target %.0f%% within %.0f point" $utilization $target $tolerance]
    }
    set aspect [expr {$width / $height}]
    puts [format "FIGURE aspect_%s %.4f" $level $aspect]
    if {abs($aspect / 1.5 - 1.0) > 0.01} {
        miss [format "outline %.4f:1, target 1.5:1 within 1%%" $aspect]
    }
}

# Channels between the placed partitions
if {$level eq "gossamer"} {
    if {[llength $blocks] != 4} { miss "[llength $blocks] partitions u_bank_group_* found, 4 expected" }
    set boxes {}
    foreach inst $blocks {
        if {![$inst isPlaced]} {
            miss "[$inst getName] is not placed"
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
        puts [format "channel_check: %s at (%.3f %.3f) to (%.3f %.3f) %s" {*}[lindex $boxes end] [$inst getOrient]]
    }
    set channels 0
    set widest 0.0
    foreach first $boxes {
        foreach second $boxes {
            lassign $first name1 x1 y1 x2 y2
            lassign $second name2 u1 v1 u2 v2
            if {[string compare $name1 $name2] >= 0} continue

            # Side by side when the vertical spans overlap, stacked when the horizontal ones do
            set x_overlap [expr {min($x2, $u2) - max($x1, $u1)}]
            set y_overlap [expr {min($y2, $v2) - max($y1, $v1)}]
            if {$x_overlap > 0 && $y_overlap > 0} {
                miss "$name1 and $name2 overlap"
                continue
            }
            if {$y_overlap > 0} {
                set gap [expr {max($u1 - $x2, $x1 - $u2)}]
                set direction "east-west"
            } elseif {$x_overlap > 0} {
                set gap [expr {max($v1 - $y2, $y1 - $v2)}]
                set direction "north-south"
            } else {
                continue
            }
            incr channels
            set widest [expr {max($widest, $gap)}]
            puts [format "channel_check: %s channel between %s and %s: %.3f um" $direction $name1 $name2 $gap]
            if {$gap > 12.0} { miss [format "channel between %s and %s is %.3f um, more than 12 um" $name1 $name2 $gap] }
        }
    }
    if {$channels != 4} { miss "$channels channels found between the partitions, 4 expected in a 2 x 2 array" }
    puts [format "FIGURE widest_channel_um %.3f" $widest]
}

if {$misses > 0} {
    puts "channel_check: FAIL $level, $misses misses"
    exit 1
}
puts "channel_check: PASS $level"

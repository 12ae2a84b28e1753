# Top macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($units)}]
set die_height [expr {[[$block getDieArea] dy] / double($units)}]
set margin 5.0
set channel 12.0

# Find the partitions, the descriptor store and the queues by master
set partitions {}
set store ""
set queues {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
        bank_group { lappend partitions $inst }
        fakeram7_64x256 { set store $inst }
        fakeregfile_64x64 { lappend queues $inst }
    }
}
if {[llength $partitions] != 4 || $store eq "" || [llength $queues] != 2} {
    error "gossamer_macros: found [llength $partitions] partitions, [llength $queues] queues, store '$store'"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($units)}]
set partition_height [expr {[$master getHeight] / double($units)}]

# Place the partitions in a 2 x 2 array from the south-west corner, east copies mirrored. Origins on the
# 0.048 um grid put the M5 pins of both orientations on the top's tracks. The copies are placed through odb,
# because place_macro refuses every mirrored origin (MPL-0005) although their pins land on the tracks.
set pitch 48
set west_x [expr {ceil($margin * $units / $pitch) * $pitch / $units}]
set east_x [expr {$west_x + $partition_width + $channel}]
set south_y $margin
set north_y [expr {$margin + $partition_height + $channel}]
set places [list \
    [list $west_x $north_y R0] [list $east_x $north_y MY] \
    [list $west_x $south_y R0] [list $east_x $south_y MY]]
foreach inst $partitions place $places {
    lassign $place x y orientation
    set x [expr {int(floor($x * $units / $pitch + 1e-9)) * $pitch}]
    set y [expr {round($y * $units)}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "gossamer_macros: [$inst getName] at ([expr {$x / double($units)}], [expr {$y / double($units)}]) $orientation"
}

# Check that every M5 signal pin of the partitions lies on an M5 track
set grid [[ord::get_db_block] findTrackGrid [[$block getTech] findLayer M5]]
set origin [lindex [$grid getGridPatternX 0] 0]
set step [lindex [$grid getGridPatternX 0] 2]
set off_track 0
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {(([$box xMin] + [$box xMax]) / 2 - $origin) % $step != 0} { incr off_track }
    }
}
if {$off_track > 0} { error "gossamer_macros: $off_track partition pins off the M5 tracks" }

# Band above the array, up to the core's north edge, which the rows end four rows short of the die's
set band_bottom [expr {$north_y + $partition_height}]
set core_top [expr {[[$block getCoreArea] yMax] / double($units)}]
puts "gossamer_macros: north band from [format %.2f $band_bottom] to [format %.2f $core_top] um"

# Keep global placement out of the channels between the partitions. In the first top route the placer put 312
# logic cells there beside 678 repair buffers, and global routing overflowed 562 tiles at the channels' mouths
# before 24 congestion iterations cleared them by detours. The blockages are soft, so that repair can still put
# buffers on the long nets there.
set channel_boxes [list \
    [list [expr {$west_x + $partition_width}] $south_y $east_x $band_bottom] \
    [list $west_x [expr {$south_y + $partition_height}] [expr {$east_x + $partition_width}] $north_y]]
foreach box $channel_boxes {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
    $blockage setSoft
    puts "gossamer_macros: soft placement blockage ([format %.2f $x1], [format %.2f $y1]) - ([format %.2f $x2], [format %.2f $y2])"
}

# Put the descriptor store east of the middle, flush north, its pins facing the contexts
set store_master [$store getMaster]
set store_width [expr {[$store_master getWidth] / double($units)}]
set store_height [expr {[$store_master getHeight] / double($units)}]
set store_x [expr {$die_width / 2.0 + 30.0}]
set store_y [expr {$core_top - $store_height - 1.0}]
puts "gossamer_macros: [$store getName] at ($store_x, $store_y) R0"
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0

# Put the two queues at the west end next to the fabric pins, mirrored so that their pins face east
set queue_master [[lindex $queues 0] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($units)}]
set queue_height [expr {[$queue_master getHeight] / double($units)}]
set queue_y [expr {$core_top - $queue_height - 1.0}]
set queue_x 1.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queues] {
    puts "gossamer_macros: [$inst getName] at ($queue_x, $queue_y) MY"
    place_macro -macro_name [$inst getName] -location [list $queue_x $queue_y] -orientation MY
    set queue_x [expr {$queue_x + $queue_width + $channel}]
}

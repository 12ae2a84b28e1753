# SLVT share

set level $::env(SLVT_LEVEL)
set limit 35.0

read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(SLVT_ODB)" }
puts "slvt_share: $level from $::env(SLVT_ODB)"

# Count logic cells by threshold voltage; taps, fillers, decaps and macros are left out
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavor
}
if {[llength $unknown] > 0} { error "cells of no known flavor: [lsort -unique $unknown]" }

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} { error "no logic cells in $::env(SLVT_ODB)" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells: %d RVT, %d LVT, %d SLVT" $total [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL]]
puts [format "FIGURE slvt_share_pct_%s %.2f" $level $share]
if {$share > $limit} {
    puts [format "slvt_share: FAIL %s, %.2f%% SLVT, more than %.0f%%" $level $share $limit]
    exit 1
}
puts [format "slvt_share: PASS %s, %.2f%% SLVT" $level $share]

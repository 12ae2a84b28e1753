# Layout boxes for the picture

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LAYOUT_BOXES) w]

# Write a box in um
proc box {out kind rect units} {
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$rect xMin] / $units}] [expr {[$rect yMin] / $units}] \
        [expr {[$rect xMax] / $units}] [expr {[$rect yMax] / $units}]]
}

# Write the outline, the macros, the cells by group and the signal pins, drawn larger than they are
box $out die [$block getDieArea] $units
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} continue
    set name [$inst getName]
    if {[$master getType] eq "BLOCK"} {
        set kind macro
    } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    } elseif {[regexp {^(\w+?)[.]} $name -> top]} {
        set kind cell_$top
    } else {
        set kind cell
    }
    box $out $kind [$inst getBBox] $units
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set rect [$pin getBBox]
        set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $units}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $units}]
        puts $out [format "pin %.3f %.3f %.3f %.3f" [expr {$x - 0.4}] [expr {$y - 0.4}] [expr {$x + 0.4}] [expr {$y + 0.4}]]
    }
}
close $out
puts "layout_boxes: wrote $::env(LAYOUT_BOXES)"

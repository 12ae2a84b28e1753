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
# Mark cells by master (LAYOUT_MARK_MASTERS, a glob) or by name (LAYOUT_MARK_INSTS, a file of names), drawn
# 2 um wide so that a single cell shows
set marked {}
if {[info exists ::env(LAYOUT_MARK_INSTS)]} {
    set names [open $::env(LAYOUT_MARK_INSTS)]
    foreach name [split [read $names] "\n"] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "layout_boxes: no cell $name" }
        lappend marked $inst
    }
    close $names
}
if {[info exists ::env(LAYOUT_MARK_MASTERS)]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        if {[string match $::env(LAYOUT_MARK_MASTERS) [$master getName]]} { lappend marked $inst }
    }
}
foreach inst $marked {
    set rect [$inst getBBox]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $units}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $units}]
    puts $out [format "mark %.3f %.3f %.3f %.3f" [expr {$x - 1.0}] [expr {$y - 1.0}] [expr {$x + 1.0}] [expr {$y + 1.0}]]
}
close $out
puts "layout_boxes: wrote $::env(LAYOUT_BOXES), [llength $marked] cells marked"

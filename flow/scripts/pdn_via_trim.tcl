# Trim the supply via stacks' M6 pads to the M6 width limit

# The top's stacks from the 0.12 um M5 straps to the 0.8 um M8 straps are arrays of ten cuts in a column, which
# leave M6 pads 0.752 to 0.774 um tall. The kit's DRC deck holds M6 to a vertical width of at most 0.64 um
# (M6.W.2: 647 markers in 186 of 928 windows of the first top GDS). Eight cuts give pads of 0.592 to 0.614 um.
# Each generated via that has an M6 shape taller than the limit loses rows of cuts until it fits; the M7 to M8
# via keeps its rows, since its M7 shape runs along M7's direction. Removing metal breaks no spacing rule. Stacks onto
# the 0.64 um M8 pairs across the partitions have eight rows already and are left as they are.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {round(0.64 * $units)}]
set trimmed 0
foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    set layers [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
    if {"M6" ni $layers} continue
    set rows [$params getNumCutRows]
    set before $rows
    while {$rows > 1} {
        set pad [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
            + 2 * max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
        if {$pad <= $limit} break
        incr rows -1
    }
    if {$rows == $before} continue
    $params setNumCutRows $rows
    $via setViaParams $params
    incr trimmed
    puts "pdn_via_trim: [$via getName] from $before to $rows rows of cuts"
}
# pdngen also draws an M6 fill (wire shape DRCFILL) beside each stack, as tall as the untrimmed arrays (0.054 x
# 0.774 um; 640 M6.W.2 markers in 186 windows of the second top GDS after the vias alone were trimmed). Redraw each
# such fill over the same centre at the height of the tallest trimmed M6 via shape.
set pad 0
foreach via [$block getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M6"} { set pad [expr {max($pad, [$box getDY])}] }
    }
}
set refilled 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDY] <= $limit} continue
            if {[$box getWireShapeType] ne "DRCFILL"} {
                error "pdn_via_trim: [$net getName] has an M6 [$box getWireShapeType] shape [$box getDY] tall"
            }
            set layer [$box getTechLayer]
            set x1 [$box xMin]
            set x2 [$box xMax]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x1 [expr {$middle - $pad / 2}] $x2 [expr {$middle + $pad / 2}] DRCFILL
            incr refilled
        }
    }
}
puts "pdn_via_trim: $refilled M6 fills redrawn [expr {$pad / double($units)}] um tall"

# Report every M6 via shape that is still over the limit, and stop if any is
foreach via [$block getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
        if {[$box getDY] > $limit} { error "pdn_via_trim: [$via getName] still has an M6 shape [$box getDY] tall" }
    }
}
puts "pdn_via_trim: $trimmed vias trimmed"

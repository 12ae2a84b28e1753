# Spare cells for the late change

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the scheduler's region from its placed cells
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match u_stream_scheduler.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
if {[llength $xs] < 100} { error "spare_cells: only [llength $xs] scheduler cells found" }
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set center_x [lindex $xs [expr {[llength $xs] / 2}]]
set center_y [lindex $ys [expr {[llength $ys] / 2}]]
puts "spare_cells: scheduler median at ([expr {$center_x / double($units)}], [expr {$center_y / double($units)}]) um"

# Size the set for a change of about 60 gates and two flops, with room to spare. The flops are scan flops, so
# that an added register can join a chain, and are left free of dont_touch, which stops the tree builder. Every
# input, the clock pins too, is tied low until the change connects it.
set spares {
    NAND2x1_ASAP7_75t_R 20
    NOR2x1_ASAP7_75t_R 16
    INVx1_ASAP7_75t_R 16
    AND2x2_ASAP7_75t_R 8
    OR2x2_ASAP7_75t_R 8
    AOI22x1_ASAP7_75t_R 8
    OAI22x1_ASAP7_75t_R 8
    AO22x1_ASAP7_75t_R 8
    XOR2x1_ASAP7_75t_R 4
    BUFx2_ASAP7_75t_R 8
    SDFHx1_ASAP7_75t_R 4
}

# Tie every spare input low, one tie cell for each eight spares
# Connect the supplies before dont_touch is set, since neither global_connect nor odb connects a dont_touch cell:
# a global_connect after it left all 122 cells off VDD and VSS on the routed top.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set count 0
set tie_net NULL
set placed {}
foreach {name number} $spares {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare_cells: no master $name" }
    for {set i 0} {$i < $number} {incr i} {
        if {$count % 8 == 0} {
            set tie [odb::dbInst_create $block $tie_master "spare_tie_[expr {$count / 8}]"]
            set tie_net [odb::dbNet_create $block "spare_tie_net_[expr {$count / 8}]"]
            [$tie findITerm L] connect $tie_net
            [$tie findITerm VDD] connect $vdd
            [$tie findITerm VSS] connect $vss
            $tie setDoNotTouch 1
            lappend placed $tie
        }
        set inst [odb::dbInst_create $block $master "spare_[string tolower [lindex [split $name _] 0]]_$i"]
        [$inst findITerm VDD] connect $vdd
        [$inst findITerm VSS] connect $vss
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
        }
        if {![string match SDF* $name]} { $inst setDoNotTouch 1 }
        lappend placed $inst
        incr count
    }
}

# Spread them on a square around the scheduler's median, for detailed placement to legalize
set side [expr {int(ceil(sqrt([llength $placed])))}]
set step [expr {round(2.0 * $units)}]
set index 0
foreach inst $placed {
    set x [expr {$center_x + ($index % $side - $side / 2) * $step}]
    set y [expr {$center_y + ($index / $side - $side / 2) * $step}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}
puts "spare_cells: $count spare cells and [expr {($count + 7) / 8}] tie cells placed around the scheduler"

# Repair of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(REPAIR_CORNERS)
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/scripts/gossamer_grt.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_repair_common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_changed.tcl

# Time with the built tree's port budgets and the extracted wires
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
route_repair_extract $::env(RESULTS_DIR)/5_4_repair_before.spef
route_repair_report before

# Open the routed database. New and changed nets get placement estimates until they are routed.
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement

# Return a master's footprint: its width and every pin shape. The Vt flavours of a cell share one, so a Vt swap
# needs no new wires.
proc footprint {master} {
    global footprints footprint_ids
    set name [$master getName]
    if {![info exists footprints($name)]} {
        set shapes [list [$master getWidth]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes "[$mterm getName]:[[$box getTechLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
                }
            }
        }
        set shapes [lsort $shapes]
        if {![info exists footprint_ids($shapes)]} { set footprint_ids($shapes) [array size footprint_ids] }
        set footprints($name) $footprint_ids($shapes)
    }
    return $footprints($name)
}

# Note each cell's footprint and each net's pins, with their cells' places and footprints: a net routes again when
# a pin of it was added, removed, moved or changed in shape
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[footprint [$inst getMaster]]"
    }
    return [lsort $pins]
}
set masters_before [dict create]
set footprints_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set footprints_before [$inst getName] [footprint [$inst getMaster]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# Repair slew and capacitance
if {"slew" in $::env(ROUTE_REPAIR_STEPS)} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
}

# Repair setup by sizing alone, within a bound. The setup repair's buffering moves build trees from
# the global routes, and a global route read back from the routed database lacks some of them (RSZ-0074).
if {"setup" in $::env(ROUTE_REPAIR_STEPS)} {
    repair_timing -setup -sequence sizeup -max_iterations $::env(ROUTE_REPAIR_SETUP_ITERATIONS) \
        -repair_tns $::env(ROUTE_REPAIR_SETUP_ENDPOINTS) -verbose
}

# Repair hold
if {"hold" in $::env(ROUTE_REPAIR_STEPS)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Legalize the added and resized cells alone. A cell swapped to another Vt keeps its place and its wires.
set added 0
set resized 0
set swapped 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $footprints_before $name] ne [footprint [$inst getMaster]]} {
        incr resized
    } else {
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} { incr swapped }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set removed 0
dict for {name master} $masters_before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "route_repair: $added cells added, $resized resized, $swapped swapped to another Vt, $removed removed"

# Route again every net whose pins changed, or every net
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { lappend changed $net }
}
route_changed_nets $changed $::env(REPORTS_DIR)/5_4_repair_drc.rpt $::env(ROUTE_REPAIR_SCOPE)

# Write the result before the extraction, and keep the routed database's constraints
orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_repair.sdc

# Time the result the same way
route_repair_extract $::env(RESULTS_DIR)/5_4_repair_after.spef
route_repair_report after

# Timing and electrical repair on the routed top
#
# Reads the routed database (5_route.odb), repairs it and global-routes the changed nets into 5_4_repair.odb;
# route_repair_route.tcl then routes them in detail and writes 6_1_fill.odb and 6_1_fill.sdc, which the flow's
# final report and GDS steps take from there. The repair sees the routed wires' extracted parasitics: the first
# routed top met setup at the clock tree with placement estimates and then missed it by 0.98 ns at sign-off,
# because global routing detoured the long request nets to the south partitions (one 4-pin net of 214 um
# half-perimeter was routed with 801 um of wire, 198 um of it on M2) and nothing repaired them on their real wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The grid's M5 to M8 stacks break the M6 width rule; trim them here, before the router's last pass, since this
# database's grid was built before the rule was seen
source $::env(PROJECT_ROOT)/flow/scripts/pdn_via_trim.tcl

# Time with the built tree's port budgets and the extracted wires
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/scripts/route_repair_common.tcl
route_repair_extract
route_repair_report before

# Record each cell's master and each net's pins with their cells' masters, to find what the repair touches: a
# resized cell's pins change shape, so its nets are routed again too
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y:[[[$iterm getInst] getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set masters_before [cell_masters]
set pins_before [net_pins]

# Slew and capacitance first, on the extracted wires, then hold. No setup repair: on the first routed top, 120
# iterations of it took 8 minutes and left the worst slack where it was (-671.8 ps after repair_design), which the
# detoured wire's own resistance sets (3.8 ns of slew at the far pin behind a BUFx8); that needs routing, not sizing.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
route_repair_report after_repair_design
report_checks -path_delay max -fields {slew cap fanout} -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize only the added and resized cells
set block [ord::get_db_block]
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        incr touched
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "route_repair: $touched cells added or resized"

# Drop the wires of every net whose pins changed, moved or changed cell, and route them again
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "route_repair: $rerouted nets to route again"
global_route -end_incremental -allow_congestion

# The detailed routing runs in a session of its own (route_repair_route.tcl), without this session's parasitics
# and timing graph: on the first routed top, one session that repaired and then routed grew to 28.7 GB and was
# killed for memory beside another run.
orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_repair.sdc

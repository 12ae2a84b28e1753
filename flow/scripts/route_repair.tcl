# Timing repair on the routed top

# Start from the filled route, so that the repair always starts from the router's own result
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Time with the built tree's port budgets and the extracted wires
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "route_repair: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record each cell's master and each net's pins, to find what the repair touches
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
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set masters_before [cell_masters]
set pins_before [net_pins]

# Repair setup, then hold, on the routed netlist
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold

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

# Drop the wires of every net whose pins changed, and route them again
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
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter 30 -verbose 1

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect

# Time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "route_repair: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_repair.sdc

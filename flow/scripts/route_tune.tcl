# Second repair of the routed top, on the wires of its full reroute

# The repair stage sizes and buffers for the first route's wires and then routes the whole top again, so its result
# misses by what the new wires changed (sixth pass: -70.6 ps estimated, -199.2 ps extracted at SS). This stage
# repairs that result on its own extracted wires and keeps them: slew and hold by buffers, whose nets alone are
# routed, then setup by Vt swaps, which keep every footprint and wire.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(REPAIR_CORNERS)
load_design 5_4_repair.odb 5_4_repair.sdc
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/scripts/gossamer_grt.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_repair_common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_changed.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_marked.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_reguide.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_pins.tcl

# Extracted wires and built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
route_repair_extract $::env(RESULTS_DIR)/5_5_tune_before.spef
route_repair_report tune_before

# Repair slew and hold by buffers, legalize the new and resized cells, route their nets, and route the nets in
# markers again with new global routes. Without either step no wire changes, and the stage routes nothing.
set block [ord::get_db_block]
set buffered [expr {"slew" in $::env(ROUTE_TUNE_STEPS) || "hold" in $::env(ROUTE_TUNE_STEPS)}]
if {$buffered} {
    set_dont_use $::env(DONT_USE_CELLS)
    remove_fillers
    global_route -start_incremental
    est::set_parasitics_src placement
    route_pins_snapshot
    if {"slew" in $::env(ROUTE_TUNE_STEPS)} {
        repair_design -slew_margin 10 -cap_margin 10 -verbose
    }
    # With room for the Vt swaps that follow the routing
    if {"hold" in $::env(ROUTE_TUNE_STEPS)} {
        repair_timing -hold -hold_margin $::env(ROUTE_TUNE_HOLD_MARGIN) -verbose
    }
    route_pins_legalize
    route_changed_nets [route_pins_changed] $::env(REPORTS_DIR)/5_5_tune_drc.rpt changed
    route_reguide_rounds $::env(REPORTS_DIR)/5_5_tune_drc.rpt
    route_repair_extract $::env(RESULTS_DIR)/5_5_tune_after.spef
}
set spef $::env(RESULTS_DIR)/[expr {$buffered ? "5_5_tune_after.spef" : "5_5_tune_before.spef"}]

# Setup by Vt alone, on the extracted wires. Each round swaps every logic cell on the worst paths to each missing
# endpoint to SLVT where that keeps its footprint, so that no wire changes. The swaps come after any routing: made
# before it, 6,410 swaps on the sixth pass led the detailed router to 96,115 markers in its first pass among the
# kept wires and 51,305 in its fourth.
proc slvt_master {master} {
    if {[string match ICG* [$master getName]]} { return NULL }
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} { return NULL }
    set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$slvt eq "NULL" || [route_pins_footprint $slvt] ne [route_pins_footprint $master]} { return NULL }
    return $slvt
}
# The least hold slack at any pin of a cell, any corner. A swapped register launches its scan neighbour's shift
# path faster and may need more hold at its own inputs: with every register and gate of the missing paths swapped,
# the sixth pass went from -199.2 to -21.0 ps of setup at SS and from -32.8 to -47.1 ps of hold at FF (TNS 0.19 to
# 2.38 ns), and judged at the outputs alone, to -41.2 ps (TNS 2.10 ns).
proc hold_room {cell} {
    set room 1e30
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $room} { set room $slack }
    }
    return $room
}
# The swaps are judged on the full parasitics. A swap drops the reduced parasitics of the cell's nets, which the
# stage reads for the router: judged on those, the sixth pass's swaps read -21.0 ps at SS in the stage and
# -112.3 ps at sign-off.
if {"setup" in $::env(ROUTE_TUNE_STEPS)} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    global_route -start_incremental
    set total 0
    for {set round 1} {$round <= $::env(ROUTE_TUNE_SLVT_ROUNDS)} {incr round} {
        set cells [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                          -endpoint_path_count $::env(ROUTE_TUNE_SLVT_PATHS) -slack_max 0 -unique_paths_to_endpoint] {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell ne ""} { dict set cells [[sta::sta_to_db_inst $cell] getName] $cell }
            }
        }
        # Judge every candidate's hold before the round's first swap, which would make each later reading time
        # the design again
        set candidates {}
        set kept 0
        dict for {name cell} $cells {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set slvt [slvt_master [$inst getMaster]]
            if {$slvt eq "NULL"} continue
            if {[hold_room $cell] < $::env(ROUTE_TUNE_SLVT_HOLD_ROOM)} {
                incr kept
                continue
            }
            lappend candidates $inst $slvt
        }
        set swapped 0
        foreach {inst slvt} $candidates {
            $inst swapMaster $slvt
            incr swapped
        }
        incr total $swapped
        puts "route_tune: SLVT round $round, [dict size $cells] cells on missing paths, $swapped swapped, $kept kept\
 for hold, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
 hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
        if {$swapped == 0} break
    }
    puts "route_tune: $total cells swapped to SLVT"
}

orfs_write_db $::env(RESULTS_DIR)/5_5_tune.odb
file copy -force $::env(RESULTS_DIR)/5_4_repair.sdc $::env(RESULTS_DIR)/5_5_tune.sdc
route_repair_report tune_after

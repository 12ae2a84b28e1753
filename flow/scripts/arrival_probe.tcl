# Read-only probe of the clk registers' clock arrivals on a stage database of the top, by how each register is
# clocked. It changes no database.
#
# PROBE_DB, PROBE_SDC: the database and constraints in the variant's results folder (for example 5_1_grt.odb)
# PROBE_PARASITICS: grt for the global routes' parasitics, placement for the placement estimates (clock wires on
#   M5, as the clock-tree stage estimates them)
# Load one corner (CORNERS=slow): the arrivals are read at the slow corner.
#
# Classes, by the cell that drives the register's clock pin: local (a local buffer of clock_leaf_buffers.tcl,
# clk_leafbuf*), descriptor_tree (a leaf of a context's gated descriptor clock), clk_regs (a leaf of the tree of
# the free-running registers), other (every other gated clock's leaves). Partitions and macros are left out.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) $::env(PROBE_SDC)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PROBE_PARASITICS) eq "grt"} {
    estimate_parasitics -global_routing
} elseif {$::env(PROBE_PARASITICS) eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    error "arrival_probe: PROBE_PARASITICS must be grt or placement"
}
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne "slow"} { error "arrival_probe: load the slow corner alone" }
eval [exec sed -n {/^proc corner_arrival/,/^# Return the mean late arrival at the registers/p} \
    $::env(PROJECT_ROOT)/flow/scripts/gossamer_clock.tcl]
if {[info procs corner_arrival] eq ""} { error "arrival_probe: corner_arrival not found in gossamer_clock.tcl" }

sta::worst_slack_cmd max
set arrivals [dict create]
set missing 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} continue
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set net [[$iterm getNet] getName]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match clk_leafbuf* [$driver getName]]} {
        set class local
    } elseif {[string match *descriptor_clock* $net]} {
        set class descriptor_tree
    } elseif {[string match *clk_regs* $net]} {
        set class clk_regs
    } else {
        set class other
    }
    set arrival [corner_arrival $pin clk slow]
    if {$arrival eq ""} {
        incr missing
        continue
    }
    dict lappend arrivals $class $arrival
}
if {$missing > 0} { error "arrival_probe: $missing clk register pins without an arrival" }
foreach class {clk_regs descriptor_tree other local} {
    if {![dict exists $arrivals $class]} {
        puts "arrival_probe: $class no registers"
        continue
    }
    set list [lsort -real [dict get $arrivals $class]]
    set count [llength $list]
    set sum 0.0
    foreach value $list { set sum [expr {$sum + $value}] }
    puts [format "arrival_probe: %-16s %5d registers, mean %.1f, min %.1f, median %.1f, max %.1f ps (slow)" $class \
        $count [expr {$sum / $count}] [lindex $list 0] [lindex $list [expr {$count / 2}]] [lindex $list end]]
}

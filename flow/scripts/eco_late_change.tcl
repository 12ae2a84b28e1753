# Late change on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set base [expr {[info exists ::env(ECO_BASE_VARIANT)] ? $::env(ECO_BASE_VARIANT) : "base"}]
load_design ../$base/6_final.odb ../$base/6_final.sdc
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/scripts/route_changed.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_marked.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_reguide.tcl

# Open the routed database for the change
remove_fillers
global_route -start_incremental

# Edit the netlist and legalize the new cells
source $::env(PROJECT_ROOT)/flow/scripts/eco_late_change_edit.tcl

# Route every signal net again in detail and keep the clock tree's wires. The changed nets get new global routes;
# every other net keeps the base's own global route as the detailed router's guide. Routed among the kept signal
# wires, the change did not converge (571 markers on the sixth pass; 14,946 with a 10 um window of nets on the
# seventh, runs gossamer-eco-1 and gossamer-eco-3). A new global route of the whole top with the clock wires kept
# overflowed on 45 edges, laid 12% more wire and lost 367 ps of setup at the slow corner (run gossamer-eco-4).
set changed [dict values $eco_touched]
set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[lsearch -exact $changed $net] >= 0} continue
    if {[llength [$net getGuides]] == 0} { error "eco_late_change: [$net getName] has wires but no global route" }
    odb::dbWire_destroy [$net getWire]
    incr dropped
}
puts "eco_late_change: wires of $dropped unchanged signal nets dropped, their global routes kept"
route_changed_nets $changed $::env(REPORTS_DIR)/eco_route_drc.rpt changed

# Route the nets of any remaining markers again from new global routes, eight passes a round
set ::env(DETAILED_ROUTE_END_ITERATION) 8
route_reguide_rounds $::env(REPORTS_DIR)/eco_route_drc.rpt

# Hand the result to the flow's final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../$base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco_late_change: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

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

# Route every signal net again and keep the clock tree's wires. Routed among the kept signal wires, the change did
# not converge (571 markers on the sixth pass; 14,946 with a 10 um window of nets on the seventh, runs gossamer-eco-1
# and gossamer-eco-3), while the repair stage's full routes of the same top ended with 0 and 1 markers.
route_changed_nets [dict values $eco_touched] $::env(REPORTS_DIR)/eco_route_drc.rpt signal

# Route the nets of any remaining markers again from new global routes, eight passes a round
set ::env(DETAILED_ROUTE_END_ITERATION) 8
route_reguide_rounds $::env(REPORTS_DIR)/eco_route_drc.rpt

# Hand the result to the flow's final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../$base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco_late_change: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

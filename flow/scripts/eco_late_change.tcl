# Late change on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set base [expr {[info exists ::env(ECO_BASE_VARIANT)] ? $::env(ECO_BASE_VARIANT) : "base"}]
load_design ../$base/6_final.odb ../$base/6_final.sdc
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/scripts/route_changed.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_marked.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_reguide.tcl
source $::env(PROJECT_ROOT)/flow/scripts/route_window.tcl

# Open the routed database for the change
remove_fillers
global_route -start_incremental

# Edit the netlist and legalize the new cells
source $::env(PROJECT_ROOT)/flow/scripts/eco_late_change_edit.tcl

# Route the touched nets, keeping every other wire. Every signal net with a global route within 10 um of the new
# cells is routed again too, on its own global route (route_window_nets in route_window.tcl). With the touched nets
# alone the markers among the kept wires settled by the fifth pass (sixth pass: 1419 747 706 572 571, then 571 to
# the twentieth); with the window they still fell at the ninth pass (118 to 62, run gossamer-eco-1), so the first
# routing may take twenty passes, as the full route did, and each marker round ends after eight.
set ::env(DETAILED_ROUTE_END_ITERATION) 20
set eco_window [route_window_nets $eco_added 10]
route_changed_nets [lsort -unique [concat [dict values $eco_touched] $eco_window]] $::env(REPORTS_DIR)/eco_route_drc.rpt
set ::env(DETAILED_ROUTE_END_ITERATION) 8
route_reguide_rounds $::env(REPORTS_DIR)/eco_route_drc.rpt

# Hand the result to the flow's final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../$base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco_late_change: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Late change on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source $::env(FASTROUTE_TCL)

# Open the routed database for the change
remove_fillers
global_route -start_incremental

# Edit the netlist and legalize the new cells
source $::env(PROJECT_ROOT)/flow/scripts/eco_late_change_edit.tcl

# Drop the wires of every net whose pins changed
set destroyed 0
dict for {name net} $eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_late_change: wires of $destroyed nets destroyed"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args

# Repair antennas that the rerouted nets broke, three rounds at most
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { error "eco_late_change: the design has unrouted nets" }

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Hand the result to the flow's final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco_late_change: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

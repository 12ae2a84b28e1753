# Detailed routing of the repaired top

# Routes the nets that route_repair.tcl changed, along their new global routes, then fills, connects and times
# the result on its extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_repair.odb 5_4_repair.sdc
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/scripts/route_repair_common.tcl

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter 10 -verbose 1

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the result
route_repair_extract
route_repair_report after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

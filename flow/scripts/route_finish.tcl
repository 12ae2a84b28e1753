# Finishing of the routed top

# Reads the repaired database (5_5_tune.odb), trims the grid stacks' M6 pads (flow/scripts/pdn_via_trim.tcl), and
# writes 6_1_fill.odb and 6_1_fill.sdc, which the flow's final report and GDS steps take from there. Removing
# via cuts and pad metal needs no new routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_tune.odb 5_5_tune.sdc
source $::env(PROJECT_ROOT)/flow/scripts/pdn_via_trim.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Partition abstract, one corner

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set results $::env(RESULTS_DIR)

# Read this corner's cells and banks only
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $results/$stage.odb

# Time with the extracted or estimated parasitics
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Read the constraints without port drivers, which the model would add to every arc. They time the design to
# find the mean clock arrival, so the parasitics must be read first: read after them, the slow view's
# clock-to-output came out 27 ps short of the extracted figure.
set ::abstract_view 1
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# Write the timing model and, once, the LEF
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
}
puts "write_abstract: $corner view of $stage written"

# Top timing model, one corner

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

# Read the parasitics ahead of the constraints, which time the design to find the mean clock arrival. Read after
# them, they left the partition's slow clock-to-output arcs 27 ps shorter.
read_spef $::env(VIEWS_SPEF)

# Skip set_driving_cell while the constraints are read, because write_timing_model would add the clock port's
# driver to every arc and OpenSTA has no command that removes a driving cell (set_drive 0 leaves it in force).
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Write the model with the tree's own latency only
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIB)
puts "views_liberty: $::env(VIEWS_LIB) written"

# Write the abstract in one of the sessions
if {[info exists ::env(VIEWS_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
    puts "views_liberty: $::env(VIEWS_LEF) written"
}

# Late change trial: the hold clear's nets and paths on the edited clock-tree database, placement parasitics

source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} { error "eco_trial_clear: one corner a session, CORNERS is $::env(CORNERS)" }
load_design 4_cts_eco.odb ../base/4_cts.sdc
estimate_parasitics -placement
set delay [expr {$::env(CORNERS) eq "fast" ? "min" : "max"}]

# The clear's inputs and each group's two clear nets, with their loads and capacitance
set nets [get_nets {u_stream_scheduler.hold_pop u_stream_scheduler.ingress_priority u_stream_scheduler.hold_clear_*}]
if {[llength $nets] == 0} { error "eco_trial_clear: no clear net in the edited database" }
foreach net $nets {
    puts "eco_trial_clear: net [get_full_name $net]"
    report_net -digits 1 [get_full_name $net]
}

# The worst path through each gate of the clear and each gate that takes it
set gates [get_cells {eco_hold_clear_* eco_hold_cleared_* eco_bank_opened_*}]
if {[llength $gates] == 0} { error "eco_trial_clear: no gate of the clear in the edited database" }
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/Y]
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { error "eco_trial_clear: no timed path through [get_full_name $pin]" }
    set path [lindex $paths 0]
    puts [format "eco_trial_clear: %s %s, worst %.1f ps to %s" $::env(CORNERS) [get_full_name $pin] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

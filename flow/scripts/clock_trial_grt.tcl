# The flow's repair after global routing, then a report on the global routes' parasitics for the clock trial:
# clock-pin slew of the registers (the worst over the loaded corners), and the two paths that sign-off names
source $::env(PROJECT_ROOT)/flow/scripts/grt_repair.tcl
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "clock_trial: no slew at [get_full_name $pin]" }
    incr count
    if {$slew > 60.0} { incr over }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock_trial: clock-pin slew worst %.1f ps at %s; %d of %d pins over 60 ps (worst corner)" \
    $worst $worst_pin $over $count]
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 \
    -to [get_pins {g_context?3?.u_stream_context.link?2?$_DFF_P_/SI}]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 \
    -to [get_pins {u_request_path.g_partition?2?.write_offset?3?$_DFF_P_/D}]
report_tns -digits 1
report_worst_slack -min -digits 1
# The worst setup path at the slow corner, with its launch clock, and the worst setup slack at each corner
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1

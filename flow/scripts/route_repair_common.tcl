# Parasitics and reports of the repair stage on the routed top

# Extraction alone does not annotate the timer: write the SPEF and read it back for each corner, as the final
# report does. Without that, the routed top read +141 ps of setup slack and no slew miss in this session, where
# sign-off read -977 ps.
proc route_repair_extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_repair.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
proc route_repair_report {when} {
    puts "route_repair: $when"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_4_repair_$when.rpt
    puts "route_repair: slew violators [sta::max_slew_violation_count], capacitance violators\
 [sta::max_capacitance_violation_count]"
}

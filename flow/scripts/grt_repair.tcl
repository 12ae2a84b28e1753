# Slew and capacitance repair on the global routes of the top

# The first half of the flow's own repair after global routing: repair_design on the global routes' parasitics,
# then legalize and route the changed nets again, allowing the overflow that the global route itself was allowed.
# The setup and hold repair follows on the routed database (flow/scripts/route_repair.tcl).
estimate_parasitics -global_routing
puts "grt_repair: before"
report_worst_slack -max -digits 3
puts "grt_repair: slew violators [sta::max_slew_violation_count], capacitance violators\
 [sta::max_capacitance_violation_count]"
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
puts "grt_repair: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "grt_repair: slew violators [sta::max_slew_violation_count], capacitance violators\
 [sta::max_capacitance_violation_count]"

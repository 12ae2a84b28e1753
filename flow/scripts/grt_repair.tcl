# Slew and capacitance repair on the global routes of the top

# The first half of the flow's own repair after global routing: repair_design on the global routes' parasitics,
# inside an incremental global route, then legalize and route the changed nets again, allowing the overflow that
# the global route itself was allowed. Setup and hold repair follow on the routed database
# (flow/scripts/route_repair.tcl). A setup repair here timed its changed nets on placement estimates, and once
# they were routed the fourth pass read 38.7 ps worse than before it.
estimate_parasitics -global_routing
puts "grt_repair: before"
report_worst_slack -max -digits 3
puts "grt_repair: slew violators [sta::max_slew_violation_count], capacitance violators\
 [sta::max_capacitance_violation_count]"
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
puts "grt_repair: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "grt_repair: slew violators [sta::max_slew_violation_count], capacitance violators\
 [sta::max_capacitance_violation_count]"

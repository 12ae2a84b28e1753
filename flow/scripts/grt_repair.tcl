# Slew and capacitance repair on the global routes of the top

# The first half of the flow's own repair after global routing: repair_design on the global routes' parasitics,
# a bounded setup repair, then legalize and route the changed nets again, allowing the overflow that the global
# route itself was allowed. Both repairs run inside one incremental global route, so that every net that they change
# is routed again.
# Hold repair and the last setup repair follow on the routed database (flow/scripts/route_repair.tcl).
estimate_parasitics -global_routing
puts "grt_repair: before"
report_worst_slack -max -digits 3
puts "grt_repair: slew violators [sta::max_slew_violation_count], capacitance violators\
 [sta::max_capacitance_violation_count]"
global_route -start_incremental
repair_design_helper
# Then a bounded setup repair on the same routes. The placement-stage and clock-tree repairs time long nets on
# placement estimates, which the global routes exceeded up to 2.4 times on the third pass. It works on the worst 5%
# of the violating endpoints: the iteration bound alone does not end it, and each endpoint took about 20 s there.
repair_timing -setup -repair_tns 5 -max_iterations $::env(GRT_REPAIR_SETUP_ITERATIONS) -verbose
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
puts "grt_repair: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "grt_repair: slew violators [sta::max_slew_violation_count], capacitance violators\
 [sta::max_capacitance_violation_count]"

# Setup repair after placement

# Repair setup on the placed netlist with placement parasitics. The top's loop paths come out of global placement
# with weak cells on long wires, and the flow's first timing repair is otherwise only after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

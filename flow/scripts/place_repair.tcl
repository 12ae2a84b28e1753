# Setup repair after placement

# Repair setup on the placed netlist with placement parasitics. The top's loop paths come out of global placement
# with weak cells on long wires, and the flow's first timing repair is otherwise only after the clock tree.
# Repair to 80 ps of margin, because the tree costs the top about that much: its registers wait about 760 ps for the
# partitions' internal latency, and OCV on those long, little-shared clock paths took a placement at -3.5 ps to
# -85 ps with 1,209 failing endpoints, which the repair after the tree worked through at 20 s an iteration.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 80
report_worst_slack -max
report_tns

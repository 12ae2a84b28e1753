# Bank group partition sign-off
include = "signoff/bank_group.limits.toml"
design = "designs/bank_group.json"

[vars]
results = "build/flow/bank_group/results/asap7/bank_group/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_group_shift.sdc"]

# banks, with the project's own behavioural model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Scan flops are swapped in and stitched by location after placement, so the chains' ports are compared in
# functional mode only.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after global placement"

# test_mode reaches the partition so that both levels share one scan interface, and nothing in it reads the port.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset bypass or test mux, and keeps the port for the common scan interface"

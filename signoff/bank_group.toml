# Bank group partition sign-off
include = ["signoff/bank_group.limits.toml", "signoff/bank_group_feed.toml"]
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

# port drivers and loads in both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Request inputs and reset are launched by top registers and returns captured by them, with no flop on the wires.
# The top's side holds the long wire, so it gets 55% of the period (0.611 ns) and the partition the rest.
[[timing.port]]
name = "*_req_*"
modes = ["func"]
input_ns = [0.0, 0.611]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.611]

[[timing.port]]
name = "*_ret_*"
modes = ["func"]
output_ns = [0.0, 0.611]

# scan ports at 40% of the period, as in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.444]

# every port at 4 ns of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

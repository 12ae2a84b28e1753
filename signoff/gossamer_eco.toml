# Gossamer top-level sign-off, ECO revision
include = "signoff/gossamer.limits.toml"
design = "designs/gossamer_eco.json"
# The top holds 48,000 cells and four copies of the partition, so every tool gets four times its time-out.
patience = 4

[vars]
results = "build/flow/gossamer/results/asap7/gossamer/eco"
synthesis = "build/flow/gossamer/results/asap7/gossamer/eco-synth"
start = "build/flow/gossamer/results/asap7/gossamer/base"
partition = "build/flow/bank_group/results/asap7/bank_group/base"

# The late change is made on the routed base database, so the ECO sources' own synthesis is the netlist that
# equivalence compares with.
[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gossamer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gossamer_shift.sdc"]

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

# SRAM and regfile macros, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# hardened partition, placed four times
[[macro]]
name = "bank_group"
lef = "$partition/bank_group.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/bank_group_slow.lib", typical = "$partition/bank_group_typical.lib", fast = "$partition/bank_group_fast.lib" }

# Scan flops are swapped in and stitched by location after placement, so the chains' ports are compared in
# functional mode only.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by location after global placement"

# commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request_toggle"]
gated_by = ["ring_both_reset_wait"]
reason = "request toggle of a ring commit, sampled by sync_2ff in the clk domain; its stages are cleared in the clk domain while the clk side waits for the ring copy of the combined reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_store.commit_acknowledge_toggle"]
reason = "acknowledge toggle of a ring commit, sampled by sync_2ff in the ring_clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_descriptor_word*.word_value", "u_ring_node.commit_index", "u_ring_node.commit_kind", "u_ring_node.commit_control", "u_ring_node.commit_route_color", "u_ring_node.commit_route_valid", "u_ring_node.commit_route_context"]
reason = "commit staging, held stable from the request toggle until the acknowledge returns; the clk side reads it only while its synchronised request differs from its acknowledge"

# status read back over the ring, one bit at a time
[[crossing]]
scheme = "synchroniser"
from = ["main_reset_hold", "u_stream_scheduler.status_illegal", "u_fabric_port.unrouted", "u_stream_scheduler.status_active"]
reason = "status bits, each crossed on its own through sync_2ff; no bit depends on another"

# ring copy of the combined reset, seen by the clk side of the handshake
[[crossing]]
scheme = "synchroniser"
from = ["ring_both_reset_hold"]
reason = "the ring domain's combined reset stage, sampled by sync_2ff so that the clk side waits for it before it clears the commit"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset and their combination assert asynchronously at reset_sync and release through its two stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive by the tester while the chains shift"

# The change adds its gates and the flag flop around the cells of the routed base top, which stay in place.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_fabric_port.ingress_priority$_SDFF_PN0_",
  "_63150_", "_63151_", "_63152_", "_63153_", "_63154_", "_63156_", "_63157_", "_63158_", "_63159_", "_63160_", "_63161_", "_63162_", "_63163_", "_63164_", "_63165_", "_63182_", "_63184_", "_63185_", "_63186_", "_63187_", "_63188_", "_63189_", "_63190_", "_63191_", "_63192_", "_63193_", "_63195_", "_63196_", "_63197_", "_63198_", "_63987_", "_63989_"]
reason = "u_fabric_port.ingress_priority$_SDFF_PN0_ is the flag flop of the change, which joins a leaf of the clk tree as a new sink; the 32 gates after it are the hold and open-flag reset gates of the 16 banks, which the edit removes and replaces with gates that also clear at a pick at the priority level"

# at most 300 top cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# Gossamer-SAR bank-group partition
kind = "block"
kit = "asap7"

# ceiling: twice the partition's estimate of 22,000 cells
cells = 44000

# partition's share of the 3% rail budget; the top holds 2%
[limits]
ir_drop_pct = 1.0

# main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# signals and supplies on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# macro power assumed for IR analysis
[power]
macro_mw.fakeram_256x128 = 5.0

# partition outline: 146.232 x 97.470 um, 1.5:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14254

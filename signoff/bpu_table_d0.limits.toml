kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# one access per cycle; power basis: the sustained workload that every bench shares, functional mode
[power]
macro_mw.fakeram_256x64 = 3.0
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = 0
to_ns = 5256

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.04167
uncertainty_ns = [0.008, 0.031]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

# table 0 on the power basis: trial 21.23 mW, spares and rebuild 0.27 mW
[[goal]]
figure = "power_mw"
max = 21.5

# outline fixed at RTL freeze, 79.434 x 89.64 um: 52% of the core less the banks for D0's cells and spares
[[goal]]
figure = "die_area_um2"
max = 7120.5

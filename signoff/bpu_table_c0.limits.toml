kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# one access per cycle
[power]
macro_mw.fakeram_256x64 = 3.0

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

# outline fixed at RTL freeze, 85.32 x 89.64 um
[[goal]]
figure = "die_area_um2"
max = 7648.1

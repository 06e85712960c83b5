kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.04167

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one read and one write per cycle; power basis: the sustained workload that every bench shares, functional mode
[power]
macro_mw.fakeregfile_64x64 = 6.0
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

# register interface clock
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.08333
uncertainty_ns = [0.008, 0.031]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

# fetch request, B0 budgets, kept in D0
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.520]

# prediction, B0 budget, kept in D0
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
output_ns = [0.0, 0.520]

# update and redirect
[[timing.port]]
name = ["upd_*", "rdr_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# register interface
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload
[[goal]]
figure = "bench_blocks_per_cycle"
min = 1.0

# request to registered result
[[goal]]
figure = "bench_max_latency_cycles"
max = 7

# six partitions at table 0's figure and the hub on the power basis: 6 x 21.5 + 51.0 mW
[[goal]]
figure = "power_mw"
max = 180.0

# outline as B1, 602.1 x 120.42 um
[[goal]]
figure = "die_area_um2"
max = 72505.0

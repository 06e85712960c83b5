include = "signoff/bpu_table_d0.limits.toml"
design = "designs/bpu_table_d0.json"

[vars]
layout = "build/bpu_table_d0/orfs/results/asap7/bpu_table/base"
results = "build/bpu_table_d0/spares/orfs/results/asap7/bpu_table/base"

# the routed partition with C0's spares, made by the spare ECO, proved against its synthesized netlist
[files]
synth = "$layout/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_table_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_table_shift_d0.sdc"]

# strap, tied beside the partition and read unregistered
[[timing.port]]
name = ["cfg_untagged"]
modes = ["func"]
input_ns = [0.0, 0.100]

# lookup, update operations, reset and scan from hub registers about 300 um away
[[timing.port]]
name = ["lk_*", "uq_*", "rst_n", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# results to provider selection
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.700]

# scan chain between neighbours
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.650]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of the top
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# table banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The project's planted faults run at the top (bpu_d0.toml), on the same D0 copy and bench.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched after global placement"


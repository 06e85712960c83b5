include = "signoff/bpu_d0.limits.toml"
design = "designs/bpu_d0.json"
patience = 4

# clk and axi_clk come from one source at 2:1, every axi_clk edge aligned with a clk edge
related_clocks = [["axi_clk", "clk"]]

[vars]
table_views = "build/bpu_table_d0/views"
results = "build/bpu_d0/orfs/results/asap7/bpu/base"

# D0 is the D0 RTL, synthesized and laid out on B1's outline and pins, with C0's spares added by an ECO
# on the routed top
[files]
synth = "build/bpu_d0/synth/bpu.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# D0 drops in for B1 and C1 on the chip: outline, pins and pin order stay B1's
[frozen]
start = "build/bpu_b1/orfs/results/asap7/bpu/base/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "D0 replaces B1 and C1 on the chip without a change to the chip's routing or bumps"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift_d0.sdc"]

# checkpoint store
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# table banks inside each partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# table partition, revision D0
[[macro]]
name = "bpu_table"
report = "build/signoff/bpu_table_d0/report.json"
lef = "$table_views/bpu_table.lef"
gds = "$table_views/bpu_table.gds"
lib = { slow = "$table_views/bpu_table_slow.lib", typical = "$table_views/bpu_table_typical.lib", fast = "$table_views/bpu_table_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# AXI's reset rule: both response valids fall at the first axi_clk edge that samples the pin low
[[crossing]]
scheme = "other"
from = ["axi_aresetn"]
to = ["u_axi.bvalid_q", "u_axi.rvalid_q"]
modes = ["func"]
reason = "the two response valids are cleared by the pin itself, two edges before the synchronized reset reaches them; a sample taken as the pin falls can only delay the fall by one edge, and while the pin rises the synchronized reset still holds both low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and pass a two-stage synchronizer in their own domain"

# scan data in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in is read only while scan_en is 1; in functional mode scan_en is 0 and every scan flop, in the hub and in the partitions, takes its functional input"

# AXI4-Lite fields without a register behind them
[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_wstrb", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]"]
reason = "the register map has no use for the protection fields, takes every write as a full word, and has no writable field in data bits 30 to 9"

# response codes
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, so bit 0 of both responses is always 0"

# merge registers left dirty by a table clear, judged by the D0 copy's own bench build, which binds the
# partition's checker, in the run that holds the clear trials of table 5
[[fault]]
name = "clear_leaves_dirty"
patch = "tests/faults/clear_leaves_dirty.patch"
command = "make d0-src build/bpu_d0/tb/Vbpu_tb && build/bpu_d0/tb/Vbpu_tb +test=review2 +period_ns=1.04167"
says = "a lookup of table 5 hit slots"

# C1's rule replaced by B1's, and the two masks of TBL_DIS, each left out of its RTL patch in turn; each
# remakes the D0 copy, over which the C1 and D0 patches still apply
[[fault]]
patch = "tests/faults/c1_b1_rule.patch"
build = "make d0-src"
fails = "bench"

# the displaced test kept on the table above the provider, where the rule puts it on the target
[[fault]]
patch = "tests/faults/c1_displaced_next.patch"
build = "make d0-src"
fails = "bench"

[[fault]]
patch = "tests/faults/b1_hit_unmasked.patch"
build = "make d0-src"
fails = "bench"

[[fault]]
patch = "tests/faults/b1_operation_unmasked.patch"
build = "make d0-src"
fails = "bench"

# M9 bumps of 16 um, 20 um apart along each row and alternating VDD and VSS, so that each rail has a bump
# every 40 um; three rows 40.14 um apart. Four M9 straps of the bump's rail lie under each bump, 4 um
# apart, and the bump feeds each of them at three points 6 um apart, one bump to a line.
[power]
sources.VDD = [
  ["M9", 4.00, 14.07], ["M9", 4.00, 20.07], ["M9", 4.00, 26.07], ["M9", 8.00, 14.07], ["M9", 8.00, 20.07], ["M9", 8.00, 26.07], ["M9", 12.00, 14.07], ["M9", 12.00, 20.07], ["M9", 12.00, 26.07], ["M9", 16.00, 14.07], ["M9", 16.00, 20.07], ["M9", 16.00, 26.07],
  ["M9", 4.00, 54.21], ["M9", 4.00, 60.21], ["M9", 4.00, 66.21], ["M9", 8.00, 54.21], ["M9", 8.00, 60.21], ["M9", 8.00, 66.21], ["M9", 12.00, 54.21], ["M9", 12.00, 60.21], ["M9", 12.00, 66.21], ["M9", 16.00, 54.21], ["M9", 16.00, 60.21], ["M9", 16.00, 66.21],
  ["M9", 4.00, 94.35], ["M9", 4.00, 100.35], ["M9", 4.00, 106.35], ["M9", 8.00, 94.35], ["M9", 8.00, 100.35], ["M9", 8.00, 106.35], ["M9", 12.00, 94.35], ["M9", 12.00, 100.35], ["M9", 12.00, 106.35], ["M9", 16.00, 94.35], ["M9", 16.00, 100.35], ["M9", 16.00, 106.35],
  ["M9", 44.00, 14.07], ["M9", 44.00, 20.07], ["M9", 44.00, 26.07], ["M9", 48.00, 14.07], ["M9", 48.00, 20.07], ["M9", 48.00, 26.07], ["M9", 52.00, 14.07], ["M9", 52.00, 20.07], ["M9", 52.00, 26.07], ["M9", 56.00, 14.07], ["M9", 56.00, 20.07], ["M9", 56.00, 26.07],
  ["M9", 44.00, 54.21], ["M9", 44.00, 60.21], ["M9", 44.00, 66.21], ["M9", 48.00, 54.21], ["M9", 48.00, 60.21], ["M9", 48.00, 66.21], ["M9", 52.00, 54.21], ["M9", 52.00, 60.21], ["M9", 52.00, 66.21], ["M9", 56.00, 54.21], ["M9", 56.00, 60.21], ["M9", 56.00, 66.21],
  ["M9", 44.00, 94.35], ["M9", 44.00, 100.35], ["M9", 44.00, 106.35], ["M9", 48.00, 94.35], ["M9", 48.00, 100.35], ["M9", 48.00, 106.35], ["M9", 52.00, 94.35], ["M9", 52.00, 100.35], ["M9", 52.00, 106.35], ["M9", 56.00, 94.35], ["M9", 56.00, 100.35], ["M9", 56.00, 106.35],
  ["M9", 84.00, 14.07], ["M9", 84.00, 20.07], ["M9", 84.00, 26.07], ["M9", 88.00, 14.07], ["M9", 88.00, 20.07], ["M9", 88.00, 26.07], ["M9", 92.00, 14.07], ["M9", 92.00, 20.07], ["M9", 92.00, 26.07], ["M9", 96.00, 14.07], ["M9", 96.00, 20.07], ["M9", 96.00, 26.07],
  ["M9", 84.00, 54.21], ["M9", 84.00, 60.21], ["M9", 84.00, 66.21], ["M9", 88.00, 54.21], ["M9", 88.00, 60.21], ["M9", 88.00, 66.21], ["M9", 92.00, 54.21], ["M9", 92.00, 60.21], ["M9", 92.00, 66.21], ["M9", 96.00, 54.21], ["M9", 96.00, 60.21], ["M9", 96.00, 66.21],
  ["M9", 84.00, 94.35], ["M9", 84.00, 100.35], ["M9", 84.00, 106.35], ["M9", 88.00, 94.35], ["M9", 88.00, 100.35], ["M9", 88.00, 106.35], ["M9", 92.00, 94.35], ["M9", 92.00, 100.35], ["M9", 92.00, 106.35], ["M9", 96.00, 94.35], ["M9", 96.00, 100.35], ["M9", 96.00, 106.35],
  ["M9", 124.00, 14.07], ["M9", 124.00, 20.07], ["M9", 124.00, 26.07], ["M9", 128.00, 14.07], ["M9", 128.00, 20.07], ["M9", 128.00, 26.07], ["M9", 132.00, 14.07], ["M9", 132.00, 20.07], ["M9", 132.00, 26.07], ["M9", 136.00, 14.07], ["M9", 136.00, 20.07], ["M9", 136.00, 26.07],
  ["M9", 124.00, 54.21], ["M9", 124.00, 60.21], ["M9", 124.00, 66.21], ["M9", 128.00, 54.21], ["M9", 128.00, 60.21], ["M9", 128.00, 66.21], ["M9", 132.00, 54.21], ["M9", 132.00, 60.21], ["M9", 132.00, 66.21], ["M9", 136.00, 54.21], ["M9", 136.00, 60.21], ["M9", 136.00, 66.21],
  ["M9", 124.00, 94.35], ["M9", 124.00, 100.35], ["M9", 124.00, 106.35], ["M9", 128.00, 94.35], ["M9", 128.00, 100.35], ["M9", 128.00, 106.35], ["M9", 132.00, 94.35], ["M9", 132.00, 100.35], ["M9", 132.00, 106.35], ["M9", 136.00, 94.35], ["M9", 136.00, 100.35], ["M9", 136.00, 106.35],
  ["M9", 164.00, 14.07], ["M9", 164.00, 20.07], ["M9", 164.00, 26.07], ["M9", 168.00, 14.07], ["M9", 168.00, 20.07], ["M9", 168.00, 26.07], ["M9", 172.00, 14.07], ["M9", 172.00, 20.07], ["M9", 172.00, 26.07], ["M9", 176.00, 14.07], ["M9", 176.00, 20.07], ["M9", 176.00, 26.07],
  ["M9", 164.00, 54.21], ["M9", 164.00, 60.21], ["M9", 164.00, 66.21], ["M9", 168.00, 54.21], ["M9", 168.00, 60.21], ["M9", 168.00, 66.21], ["M9", 172.00, 54.21], ["M9", 172.00, 60.21], ["M9", 172.00, 66.21], ["M9", 176.00, 54.21], ["M9", 176.00, 60.21], ["M9", 176.00, 66.21],
  ["M9", 164.00, 94.35], ["M9", 164.00, 100.35], ["M9", 164.00, 106.35], ["M9", 168.00, 94.35], ["M9", 168.00, 100.35], ["M9", 168.00, 106.35], ["M9", 172.00, 94.35], ["M9", 172.00, 100.35], ["M9", 172.00, 106.35], ["M9", 176.00, 94.35], ["M9", 176.00, 100.35], ["M9", 176.00, 106.35],
  ["M9", 204.00, 14.07], ["M9", 204.00, 20.07], ["M9", 204.00, 26.07], ["M9", 208.00, 14.07], ["M9", 208.00, 20.07], ["M9", 208.00, 26.07], ["M9", 212.00, 14.07], ["M9", 212.00, 20.07], ["M9", 212.00, 26.07], ["M9", 216.00, 14.07], ["M9", 216.00, 20.07], ["M9", 216.00, 26.07],
  ["M9", 204.00, 54.21], ["M9", 204.00, 60.21], ["M9", 204.00, 66.21], ["M9", 208.00, 54.21], ["M9", 208.00, 60.21], ["M9", 208.00, 66.21], ["M9", 212.00, 54.21], ["M9", 212.00, 60.21], ["M9", 212.00, 66.21], ["M9", 216.00, 54.21], ["M9", 216.00, 60.21], ["M9", 216.00, 66.21],
  ["M9", 204.00, 94.35], ["M9", 204.00, 100.35], ["M9", 204.00, 106.35], ["M9", 208.00, 94.35], ["M9", 208.00, 100.35], ["M9", 208.00, 106.35], ["M9", 212.00, 94.35], ["M9", 212.00, 100.35], ["M9", 212.00, 106.35], ["M9", 216.00, 94.35], ["M9", 216.00, 100.35], ["M9", 216.00, 106.35],
  ["M9", 244.00, 14.07], ["M9", 244.00, 20.07], ["M9", 244.00, 26.07], ["M9", 248.00, 14.07], ["M9", 248.00, 20.07], ["M9", 248.00, 26.07], ["M9", 252.00, 14.07], ["M9", 252.00, 20.07], ["M9", 252.00, 26.07], ["M9", 256.00, 14.07], ["M9", 256.00, 20.07], ["M9", 256.00, 26.07],
  ["M9", 244.00, 54.21], ["M9", 244.00, 60.21], ["M9", 244.00, 66.21], ["M9", 248.00, 54.21], ["M9", 248.00, 60.21], ["M9", 248.00, 66.21], ["M9", 252.00, 54.21], ["M9", 252.00, 60.21], ["M9", 252.00, 66.21], ["M9", 256.00, 54.21], ["M9", 256.00, 60.21], ["M9", 256.00, 66.21],
  ["M9", 244.00, 94.35], ["M9", 244.00, 100.35], ["M9", 244.00, 106.35], ["M9", 248.00, 94.35], ["M9", 248.00, 100.35], ["M9", 248.00, 106.35], ["M9", 252.00, 94.35], ["M9", 252.00, 100.35], ["M9", 252.00, 106.35], ["M9", 256.00, 94.35], ["M9", 256.00, 100.35], ["M9", 256.00, 106.35],
  ["M9", 284.00, 14.07], ["M9", 284.00, 20.07], ["M9", 284.00, 26.07], ["M9", 288.00, 14.07], ["M9", 288.00, 20.07], ["M9", 288.00, 26.07], ["M9", 292.00, 14.07], ["M9", 292.00, 20.07], ["M9", 292.00, 26.07], ["M9", 296.00, 14.07], ["M9", 296.00, 20.07], ["M9", 296.00, 26.07],
  ["M9", 284.00, 54.21], ["M9", 284.00, 60.21], ["M9", 284.00, 66.21], ["M9", 288.00, 54.21], ["M9", 288.00, 60.21], ["M9", 288.00, 66.21], ["M9", 292.00, 54.21], ["M9", 292.00, 60.21], ["M9", 292.00, 66.21], ["M9", 296.00, 54.21], ["M9", 296.00, 60.21], ["M9", 296.00, 66.21],
  ["M9", 284.00, 94.35], ["M9", 284.00, 100.35], ["M9", 284.00, 106.35], ["M9", 288.00, 94.35], ["M9", 288.00, 100.35], ["M9", 288.00, 106.35], ["M9", 292.00, 94.35], ["M9", 292.00, 100.35], ["M9", 292.00, 106.35], ["M9", 296.00, 94.35], ["M9", 296.00, 100.35], ["M9", 296.00, 106.35],
  ["M9", 324.00, 14.07], ["M9", 324.00, 20.07], ["M9", 324.00, 26.07], ["M9", 328.00, 14.07], ["M9", 328.00, 20.07], ["M9", 328.00, 26.07], ["M9", 332.00, 14.07], ["M9", 332.00, 20.07], ["M9", 332.00, 26.07], ["M9", 336.00, 14.07], ["M9", 336.00, 20.07], ["M9", 336.00, 26.07],
  ["M9", 324.00, 54.21], ["M9", 324.00, 60.21], ["M9", 324.00, 66.21], ["M9", 328.00, 54.21], ["M9", 328.00, 60.21], ["M9", 328.00, 66.21], ["M9", 332.00, 54.21], ["M9", 332.00, 60.21], ["M9", 332.00, 66.21], ["M9", 336.00, 54.21], ["M9", 336.00, 60.21], ["M9", 336.00, 66.21],
  ["M9", 324.00, 94.35], ["M9", 324.00, 100.35], ["M9", 324.00, 106.35], ["M9", 328.00, 94.35], ["M9", 328.00, 100.35], ["M9", 328.00, 106.35], ["M9", 332.00, 94.35], ["M9", 332.00, 100.35], ["M9", 332.00, 106.35], ["M9", 336.00, 94.35], ["M9", 336.00, 100.35], ["M9", 336.00, 106.35],
  ["M9", 364.00, 14.07], ["M9", 364.00, 20.07], ["M9", 364.00, 26.07], ["M9", 368.00, 14.07], ["M9", 368.00, 20.07], ["M9", 368.00, 26.07], ["M9", 372.00, 14.07], ["M9", 372.00, 20.07], ["M9", 372.00, 26.07], ["M9", 376.00, 14.07], ["M9", 376.00, 20.07], ["M9", 376.00, 26.07],
  ["M9", 364.00, 54.21], ["M9", 364.00, 60.21], ["M9", 364.00, 66.21], ["M9", 368.00, 54.21], ["M9", 368.00, 60.21], ["M9", 368.00, 66.21], ["M9", 372.00, 54.21], ["M9", 372.00, 60.21], ["M9", 372.00, 66.21], ["M9", 376.00, 54.21], ["M9", 376.00, 60.21], ["M9", 376.00, 66.21],
  ["M9", 364.00, 94.35], ["M9", 364.00, 100.35], ["M9", 364.00, 106.35], ["M9", 368.00, 94.35], ["M9", 368.00, 100.35], ["M9", 368.00, 106.35], ["M9", 372.00, 94.35], ["M9", 372.00, 100.35], ["M9", 372.00, 106.35], ["M9", 376.00, 94.35], ["M9", 376.00, 100.35], ["M9", 376.00, 106.35],
  ["M9", 404.00, 14.07], ["M9", 404.00, 20.07], ["M9", 404.00, 26.07], ["M9", 408.00, 14.07], ["M9", 408.00, 20.07], ["M9", 408.00, 26.07], ["M9", 412.00, 14.07], ["M9", 412.00, 20.07], ["M9", 412.00, 26.07], ["M9", 416.00, 14.07], ["M9", 416.00, 20.07], ["M9", 416.00, 26.07],
  ["M9", 404.00, 54.21], ["M9", 404.00, 60.21], ["M9", 404.00, 66.21], ["M9", 408.00, 54.21], ["M9", 408.00, 60.21], ["M9", 408.00, 66.21], ["M9", 412.00, 54.21], ["M9", 412.00, 60.21], ["M9", 412.00, 66.21], ["M9", 416.00, 54.21], ["M9", 416.00, 60.21], ["M9", 416.00, 66.21],
  ["M9", 404.00, 94.35], ["M9", 404.00, 100.35], ["M9", 404.00, 106.35], ["M9", 408.00, 94.35], ["M9", 408.00, 100.35], ["M9", 408.00, 106.35], ["M9", 412.00, 94.35], ["M9", 412.00, 100.35], ["M9", 412.00, 106.35], ["M9", 416.00, 94.35], ["M9", 416.00, 100.35], ["M9", 416.00, 106.35],
  ["M9", 444.00, 14.07], ["M9", 444.00, 20.07], ["M9", 444.00, 26.07], ["M9", 448.00, 14.07], ["M9", 448.00, 20.07], ["M9", 448.00, 26.07], ["M9", 452.00, 14.07], ["M9", 452.00, 20.07], ["M9", 452.00, 26.07], ["M9", 456.00, 14.07], ["M9", 456.00, 20.07], ["M9", 456.00, 26.07],
  ["M9", 444.00, 54.21], ["M9", 444.00, 60.21], ["M9", 444.00, 66.21], ["M9", 448.00, 54.21], ["M9", 448.00, 60.21], ["M9", 448.00, 66.21], ["M9", 452.00, 54.21], ["M9", 452.00, 60.21], ["M9", 452.00, 66.21], ["M9", 456.00, 54.21], ["M9", 456.00, 60.21], ["M9", 456.00, 66.21],
  ["M9", 444.00, 94.35], ["M9", 444.00, 100.35], ["M9", 444.00, 106.35], ["M9", 448.00, 94.35], ["M9", 448.00, 100.35], ["M9", 448.00, 106.35], ["M9", 452.00, 94.35], ["M9", 452.00, 100.35], ["M9", 452.00, 106.35], ["M9", 456.00, 94.35], ["M9", 456.00, 100.35], ["M9", 456.00, 106.35],
  ["M9", 484.00, 14.07], ["M9", 484.00, 20.07], ["M9", 484.00, 26.07], ["M9", 488.00, 14.07], ["M9", 488.00, 20.07], ["M9", 488.00, 26.07], ["M9", 492.00, 14.07], ["M9", 492.00, 20.07], ["M9", 492.00, 26.07], ["M9", 496.00, 14.07], ["M9", 496.00, 20.07], ["M9", 496.00, 26.07],
  ["M9", 484.00, 54.21], ["M9", 484.00, 60.21], ["M9", 484.00, 66.21], ["M9", 488.00, 54.21], ["M9", 488.00, 60.21], ["M9", 488.00, 66.21], ["M9", 492.00, 54.21], ["M9", 492.00, 60.21], ["M9", 492.00, 66.21], ["M9", 496.00, 54.21], ["M9", 496.00, 60.21], ["M9", 496.00, 66.21],
  ["M9", 484.00, 94.35], ["M9", 484.00, 100.35], ["M9", 484.00, 106.35], ["M9", 488.00, 94.35], ["M9", 488.00, 100.35], ["M9", 488.00, 106.35], ["M9", 492.00, 94.35], ["M9", 492.00, 100.35], ["M9", 492.00, 106.35], ["M9", 496.00, 94.35], ["M9", 496.00, 100.35], ["M9", 496.00, 106.35],
  ["M9", 524.00, 14.07], ["M9", 524.00, 20.07], ["M9", 524.00, 26.07], ["M9", 528.00, 14.07], ["M9", 528.00, 20.07], ["M9", 528.00, 26.07], ["M9", 532.00, 14.07], ["M9", 532.00, 20.07], ["M9", 532.00, 26.07], ["M9", 536.00, 14.07], ["M9", 536.00, 20.07], ["M9", 536.00, 26.07],
  ["M9", 524.00, 54.21], ["M9", 524.00, 60.21], ["M9", 524.00, 66.21], ["M9", 528.00, 54.21], ["M9", 528.00, 60.21], ["M9", 528.00, 66.21], ["M9", 532.00, 54.21], ["M9", 532.00, 60.21], ["M9", 532.00, 66.21], ["M9", 536.00, 54.21], ["M9", 536.00, 60.21], ["M9", 536.00, 66.21],
  ["M9", 524.00, 94.35], ["M9", 524.00, 100.35], ["M9", 524.00, 106.35], ["M9", 528.00, 94.35], ["M9", 528.00, 100.35], ["M9", 528.00, 106.35], ["M9", 532.00, 94.35], ["M9", 532.00, 100.35], ["M9", 532.00, 106.35], ["M9", 536.00, 94.35], ["M9", 536.00, 100.35], ["M9", 536.00, 106.35],
  ["M9", 564.00, 14.07], ["M9", 564.00, 20.07], ["M9", 564.00, 26.07], ["M9", 568.00, 14.07], ["M9", 568.00, 20.07], ["M9", 568.00, 26.07], ["M9", 572.00, 14.07], ["M9", 572.00, 20.07], ["M9", 572.00, 26.07], ["M9", 576.00, 14.07], ["M9", 576.00, 20.07], ["M9", 576.00, 26.07],
  ["M9", 564.00, 54.21], ["M9", 564.00, 60.21], ["M9", 564.00, 66.21], ["M9", 568.00, 54.21], ["M9", 568.00, 60.21], ["M9", 568.00, 66.21], ["M9", 572.00, 54.21], ["M9", 572.00, 60.21], ["M9", 572.00, 66.21], ["M9", 576.00, 54.21], ["M9", 576.00, 60.21], ["M9", 576.00, 66.21],
  ["M9", 564.00, 94.35], ["M9", 564.00, 100.35], ["M9", 564.00, 106.35], ["M9", 568.00, 94.35], ["M9", 568.00, 100.35], ["M9", 568.00, 106.35], ["M9", 572.00, 94.35], ["M9", 572.00, 100.35], ["M9", 572.00, 106.35], ["M9", 576.00, 94.35], ["M9", 576.00, 100.35], ["M9", 576.00, 106.35],
]
sources.VSS = [
  ["M9", 24.00, 14.07], ["M9", 24.00, 20.07], ["M9", 24.00, 26.07], ["M9", 28.00, 14.07], ["M9", 28.00, 20.07], ["M9", 28.00, 26.07], ["M9", 32.00, 14.07], ["M9", 32.00, 20.07], ["M9", 32.00, 26.07], ["M9", 36.00, 14.07], ["M9", 36.00, 20.07], ["M9", 36.00, 26.07],
  ["M9", 24.00, 54.21], ["M9", 24.00, 60.21], ["M9", 24.00, 66.21], ["M9", 28.00, 54.21], ["M9", 28.00, 60.21], ["M9", 28.00, 66.21], ["M9", 32.00, 54.21], ["M9", 32.00, 60.21], ["M9", 32.00, 66.21], ["M9", 36.00, 54.21], ["M9", 36.00, 60.21], ["M9", 36.00, 66.21],
  ["M9", 24.00, 94.35], ["M9", 24.00, 100.35], ["M9", 24.00, 106.35], ["M9", 28.00, 94.35], ["M9", 28.00, 100.35], ["M9", 28.00, 106.35], ["M9", 32.00, 94.35], ["M9", 32.00, 100.35], ["M9", 32.00, 106.35], ["M9", 36.00, 94.35], ["M9", 36.00, 100.35], ["M9", 36.00, 106.35],
  ["M9", 64.00, 14.07], ["M9", 64.00, 20.07], ["M9", 64.00, 26.07], ["M9", 68.00, 14.07], ["M9", 68.00, 20.07], ["M9", 68.00, 26.07], ["M9", 72.00, 14.07], ["M9", 72.00, 20.07], ["M9", 72.00, 26.07], ["M9", 76.00, 14.07], ["M9", 76.00, 20.07], ["M9", 76.00, 26.07],
  ["M9", 64.00, 54.21], ["M9", 64.00, 60.21], ["M9", 64.00, 66.21], ["M9", 68.00, 54.21], ["M9", 68.00, 60.21], ["M9", 68.00, 66.21], ["M9", 72.00, 54.21], ["M9", 72.00, 60.21], ["M9", 72.00, 66.21], ["M9", 76.00, 54.21], ["M9", 76.00, 60.21], ["M9", 76.00, 66.21],
  ["M9", 64.00, 94.35], ["M9", 64.00, 100.35], ["M9", 64.00, 106.35], ["M9", 68.00, 94.35], ["M9", 68.00, 100.35], ["M9", 68.00, 106.35], ["M9", 72.00, 94.35], ["M9", 72.00, 100.35], ["M9", 72.00, 106.35], ["M9", 76.00, 94.35], ["M9", 76.00, 100.35], ["M9", 76.00, 106.35],
  ["M9", 104.00, 14.07], ["M9", 104.00, 20.07], ["M9", 104.00, 26.07], ["M9", 108.00, 14.07], ["M9", 108.00, 20.07], ["M9", 108.00, 26.07], ["M9", 112.00, 14.07], ["M9", 112.00, 20.07], ["M9", 112.00, 26.07], ["M9", 116.00, 14.07], ["M9", 116.00, 20.07], ["M9", 116.00, 26.07],
  ["M9", 104.00, 54.21], ["M9", 104.00, 60.21], ["M9", 104.00, 66.21], ["M9", 108.00, 54.21], ["M9", 108.00, 60.21], ["M9", 108.00, 66.21], ["M9", 112.00, 54.21], ["M9", 112.00, 60.21], ["M9", 112.00, 66.21], ["M9", 116.00, 54.21], ["M9", 116.00, 60.21], ["M9", 116.00, 66.21],
  ["M9", 104.00, 94.35], ["M9", 104.00, 100.35], ["M9", 104.00, 106.35], ["M9", 108.00, 94.35], ["M9", 108.00, 100.35], ["M9", 108.00, 106.35], ["M9", 112.00, 94.35], ["M9", 112.00, 100.35], ["M9", 112.00, 106.35], ["M9", 116.00, 94.35], ["M9", 116.00, 100.35], ["M9", 116.00, 106.35],
  ["M9", 144.00, 14.07], ["M9", 144.00, 20.07], ["M9", 144.00, 26.07], ["M9", 148.00, 14.07], ["M9", 148.00, 20.07], ["M9", 148.00, 26.07], ["M9", 152.00, 14.07], ["M9", 152.00, 20.07], ["M9", 152.00, 26.07], ["M9", 156.00, 14.07], ["M9", 156.00, 20.07], ["M9", 156.00, 26.07],
  ["M9", 144.00, 54.21], ["M9", 144.00, 60.21], ["M9", 144.00, 66.21], ["M9", 148.00, 54.21], ["M9", 148.00, 60.21], ["M9", 148.00, 66.21], ["M9", 152.00, 54.21], ["M9", 152.00, 60.21], ["M9", 152.00, 66.21], ["M9", 156.00, 54.21], ["M9", 156.00, 60.21], ["M9", 156.00, 66.21],
  ["M9", 144.00, 94.35], ["M9", 144.00, 100.35], ["M9", 144.00, 106.35], ["M9", 148.00, 94.35], ["M9", 148.00, 100.35], ["M9", 148.00, 106.35], ["M9", 152.00, 94.35], ["M9", 152.00, 100.35], ["M9", 152.00, 106.35], ["M9", 156.00, 94.35], ["M9", 156.00, 100.35], ["M9", 156.00, 106.35],
  ["M9", 184.00, 14.07], ["M9", 184.00, 20.07], ["M9", 184.00, 26.07], ["M9", 188.00, 14.07], ["M9", 188.00, 20.07], ["M9", 188.00, 26.07], ["M9", 192.00, 14.07], ["M9", 192.00, 20.07], ["M9", 192.00, 26.07], ["M9", 196.00, 14.07], ["M9", 196.00, 20.07], ["M9", 196.00, 26.07],
  ["M9", 184.00, 54.21], ["M9", 184.00, 60.21], ["M9", 184.00, 66.21], ["M9", 188.00, 54.21], ["M9", 188.00, 60.21], ["M9", 188.00, 66.21], ["M9", 192.00, 54.21], ["M9", 192.00, 60.21], ["M9", 192.00, 66.21], ["M9", 196.00, 54.21], ["M9", 196.00, 60.21], ["M9", 196.00, 66.21],
  ["M9", 184.00, 94.35], ["M9", 184.00, 100.35], ["M9", 184.00, 106.35], ["M9", 188.00, 94.35], ["M9", 188.00, 100.35], ["M9", 188.00, 106.35], ["M9", 192.00, 94.35], ["M9", 192.00, 100.35], ["M9", 192.00, 106.35], ["M9", 196.00, 94.35], ["M9", 196.00, 100.35], ["M9", 196.00, 106.35],
  ["M9", 224.00, 14.07], ["M9", 224.00, 20.07], ["M9", 224.00, 26.07], ["M9", 228.00, 14.07], ["M9", 228.00, 20.07], ["M9", 228.00, 26.07], ["M9", 232.00, 14.07], ["M9", 232.00, 20.07], ["M9", 232.00, 26.07], ["M9", 236.00, 14.07], ["M9", 236.00, 20.07], ["M9", 236.00, 26.07],
  ["M9", 224.00, 54.21], ["M9", 224.00, 60.21], ["M9", 224.00, 66.21], ["M9", 228.00, 54.21], ["M9", 228.00, 60.21], ["M9", 228.00, 66.21], ["M9", 232.00, 54.21], ["M9", 232.00, 60.21], ["M9", 232.00, 66.21], ["M9", 236.00, 54.21], ["M9", 236.00, 60.21], ["M9", 236.00, 66.21],
  ["M9", 224.00, 94.35], ["M9", 224.00, 100.35], ["M9", 224.00, 106.35], ["M9", 228.00, 94.35], ["M9", 228.00, 100.35], ["M9", 228.00, 106.35], ["M9", 232.00, 94.35], ["M9", 232.00, 100.35], ["M9", 232.00, 106.35], ["M9", 236.00, 94.35], ["M9", 236.00, 100.35], ["M9", 236.00, 106.35],
  ["M9", 264.00, 14.07], ["M9", 264.00, 20.07], ["M9", 264.00, 26.07], ["M9", 268.00, 14.07], ["M9", 268.00, 20.07], ["M9", 268.00, 26.07], ["M9", 272.00, 14.07], ["M9", 272.00, 20.07], ["M9", 272.00, 26.07], ["M9", 276.00, 14.07], ["M9", 276.00, 20.07], ["M9", 276.00, 26.07],
  ["M9", 264.00, 54.21], ["M9", 264.00, 60.21], ["M9", 264.00, 66.21], ["M9", 268.00, 54.21], ["M9", 268.00, 60.21], ["M9", 268.00, 66.21], ["M9", 272.00, 54.21], ["M9", 272.00, 60.21], ["M9", 272.00, 66.21], ["M9", 276.00, 54.21], ["M9", 276.00, 60.21], ["M9", 276.00, 66.21],
  ["M9", 264.00, 94.35], ["M9", 264.00, 100.35], ["M9", 264.00, 106.35], ["M9", 268.00, 94.35], ["M9", 268.00, 100.35], ["M9", 268.00, 106.35], ["M9", 272.00, 94.35], ["M9", 272.00, 100.35], ["M9", 272.00, 106.35], ["M9", 276.00, 94.35], ["M9", 276.00, 100.35], ["M9", 276.00, 106.35],
  ["M9", 304.00, 14.07], ["M9", 304.00, 20.07], ["M9", 304.00, 26.07], ["M9", 308.00, 14.07], ["M9", 308.00, 20.07], ["M9", 308.00, 26.07], ["M9", 312.00, 14.07], ["M9", 312.00, 20.07], ["M9", 312.00, 26.07], ["M9", 316.00, 14.07], ["M9", 316.00, 20.07], ["M9", 316.00, 26.07],
  ["M9", 304.00, 54.21], ["M9", 304.00, 60.21], ["M9", 304.00, 66.21], ["M9", 308.00, 54.21], ["M9", 308.00, 60.21], ["M9", 308.00, 66.21], ["M9", 312.00, 54.21], ["M9", 312.00, 60.21], ["M9", 312.00, 66.21], ["M9", 316.00, 54.21], ["M9", 316.00, 60.21], ["M9", 316.00, 66.21],
  ["M9", 304.00, 94.35], ["M9", 304.00, 100.35], ["M9", 304.00, 106.35], ["M9", 308.00, 94.35], ["M9", 308.00, 100.35], ["M9", 308.00, 106.35], ["M9", 312.00, 94.35], ["M9", 312.00, 100.35], ["M9", 312.00, 106.35], ["M9", 316.00, 94.35], ["M9", 316.00, 100.35], ["M9", 316.00, 106.35],
  ["M9", 344.00, 14.07], ["M9", 344.00, 20.07], ["M9", 344.00, 26.07], ["M9", 348.00, 14.07], ["M9", 348.00, 20.07], ["M9", 348.00, 26.07], ["M9", 352.00, 14.07], ["M9", 352.00, 20.07], ["M9", 352.00, 26.07], ["M9", 356.00, 14.07], ["M9", 356.00, 20.07], ["M9", 356.00, 26.07],
  ["M9", 344.00, 54.21], ["M9", 344.00, 60.21], ["M9", 344.00, 66.21], ["M9", 348.00, 54.21], ["M9", 348.00, 60.21], ["M9", 348.00, 66.21], ["M9", 352.00, 54.21], ["M9", 352.00, 60.21], ["M9", 352.00, 66.21], ["M9", 356.00, 54.21], ["M9", 356.00, 60.21], ["M9", 356.00, 66.21],
  ["M9", 344.00, 94.35], ["M9", 344.00, 100.35], ["M9", 344.00, 106.35], ["M9", 348.00, 94.35], ["M9", 348.00, 100.35], ["M9", 348.00, 106.35], ["M9", 352.00, 94.35], ["M9", 352.00, 100.35], ["M9", 352.00, 106.35], ["M9", 356.00, 94.35], ["M9", 356.00, 100.35], ["M9", 356.00, 106.35],
  ["M9", 384.00, 14.07], ["M9", 384.00, 20.07], ["M9", 384.00, 26.07], ["M9", 388.00, 14.07], ["M9", 388.00, 20.07], ["M9", 388.00, 26.07], ["M9", 392.00, 14.07], ["M9", 392.00, 20.07], ["M9", 392.00, 26.07], ["M9", 396.00, 14.07], ["M9", 396.00, 20.07], ["M9", 396.00, 26.07],
  ["M9", 384.00, 54.21], ["M9", 384.00, 60.21], ["M9", 384.00, 66.21], ["M9", 388.00, 54.21], ["M9", 388.00, 60.21], ["M9", 388.00, 66.21], ["M9", 392.00, 54.21], ["M9", 392.00, 60.21], ["M9", 392.00, 66.21], ["M9", 396.00, 54.21], ["M9", 396.00, 60.21], ["M9", 396.00, 66.21],
  ["M9", 384.00, 94.35], ["M9", 384.00, 100.35], ["M9", 384.00, 106.35], ["M9", 388.00, 94.35], ["M9", 388.00, 100.35], ["M9", 388.00, 106.35], ["M9", 392.00, 94.35], ["M9", 392.00, 100.35], ["M9", 392.00, 106.35], ["M9", 396.00, 94.35], ["M9", 396.00, 100.35], ["M9", 396.00, 106.35],
  ["M9", 424.00, 14.07], ["M9", 424.00, 20.07], ["M9", 424.00, 26.07], ["M9", 428.00, 14.07], ["M9", 428.00, 20.07], ["M9", 428.00, 26.07], ["M9", 432.00, 14.07], ["M9", 432.00, 20.07], ["M9", 432.00, 26.07], ["M9", 436.00, 14.07], ["M9", 436.00, 20.07], ["M9", 436.00, 26.07],
  ["M9", 424.00, 54.21], ["M9", 424.00, 60.21], ["M9", 424.00, 66.21], ["M9", 428.00, 54.21], ["M9", 428.00, 60.21], ["M9", 428.00, 66.21], ["M9", 432.00, 54.21], ["M9", 432.00, 60.21], ["M9", 432.00, 66.21], ["M9", 436.00, 54.21], ["M9", 436.00, 60.21], ["M9", 436.00, 66.21],
  ["M9", 424.00, 94.35], ["M9", 424.00, 100.35], ["M9", 424.00, 106.35], ["M9", 428.00, 94.35], ["M9", 428.00, 100.35], ["M9", 428.00, 106.35], ["M9", 432.00, 94.35], ["M9", 432.00, 100.35], ["M9", 432.00, 106.35], ["M9", 436.00, 94.35], ["M9", 436.00, 100.35], ["M9", 436.00, 106.35],
  ["M9", 464.00, 14.07], ["M9", 464.00, 20.07], ["M9", 464.00, 26.07], ["M9", 468.00, 14.07], ["M9", 468.00, 20.07], ["M9", 468.00, 26.07], ["M9", 472.00, 14.07], ["M9", 472.00, 20.07], ["M9", 472.00, 26.07], ["M9", 476.00, 14.07], ["M9", 476.00, 20.07], ["M9", 476.00, 26.07],
  ["M9", 464.00, 54.21], ["M9", 464.00, 60.21], ["M9", 464.00, 66.21], ["M9", 468.00, 54.21], ["M9", 468.00, 60.21], ["M9", 468.00, 66.21], ["M9", 472.00, 54.21], ["M9", 472.00, 60.21], ["M9", 472.00, 66.21], ["M9", 476.00, 54.21], ["M9", 476.00, 60.21], ["M9", 476.00, 66.21],
  ["M9", 464.00, 94.35], ["M9", 464.00, 100.35], ["M9", 464.00, 106.35], ["M9", 468.00, 94.35], ["M9", 468.00, 100.35], ["M9", 468.00, 106.35], ["M9", 472.00, 94.35], ["M9", 472.00, 100.35], ["M9", 472.00, 106.35], ["M9", 476.00, 94.35], ["M9", 476.00, 100.35], ["M9", 476.00, 106.35],
  ["M9", 504.00, 14.07], ["M9", 504.00, 20.07], ["M9", 504.00, 26.07], ["M9", 508.00, 14.07], ["M9", 508.00, 20.07], ["M9", 508.00, 26.07], ["M9", 512.00, 14.07], ["M9", 512.00, 20.07], ["M9", 512.00, 26.07], ["M9", 516.00, 14.07], ["M9", 516.00, 20.07], ["M9", 516.00, 26.07],
  ["M9", 504.00, 54.21], ["M9", 504.00, 60.21], ["M9", 504.00, 66.21], ["M9", 508.00, 54.21], ["M9", 508.00, 60.21], ["M9", 508.00, 66.21], ["M9", 512.00, 54.21], ["M9", 512.00, 60.21], ["M9", 512.00, 66.21], ["M9", 516.00, 54.21], ["M9", 516.00, 60.21], ["M9", 516.00, 66.21],
  ["M9", 504.00, 94.35], ["M9", 504.00, 100.35], ["M9", 504.00, 106.35], ["M9", 508.00, 94.35], ["M9", 508.00, 100.35], ["M9", 508.00, 106.35], ["M9", 512.00, 94.35], ["M9", 512.00, 100.35], ["M9", 512.00, 106.35], ["M9", 516.00, 94.35], ["M9", 516.00, 100.35], ["M9", 516.00, 106.35],
  ["M9", 544.00, 14.07], ["M9", 544.00, 20.07], ["M9", 544.00, 26.07], ["M9", 548.00, 14.07], ["M9", 548.00, 20.07], ["M9", 548.00, 26.07], ["M9", 552.00, 14.07], ["M9", 552.00, 20.07], ["M9", 552.00, 26.07], ["M9", 556.00, 14.07], ["M9", 556.00, 20.07], ["M9", 556.00, 26.07],
  ["M9", 544.00, 54.21], ["M9", 544.00, 60.21], ["M9", 544.00, 66.21], ["M9", 548.00, 54.21], ["M9", 548.00, 60.21], ["M9", 548.00, 66.21], ["M9", 552.00, 54.21], ["M9", 552.00, 60.21], ["M9", 552.00, 66.21], ["M9", 556.00, 54.21], ["M9", 556.00, 60.21], ["M9", 556.00, 66.21],
  ["M9", 544.00, 94.35], ["M9", 544.00, 100.35], ["M9", 544.00, 106.35], ["M9", 548.00, 94.35], ["M9", 548.00, 100.35], ["M9", 548.00, 106.35], ["M9", 552.00, 94.35], ["M9", 552.00, 100.35], ["M9", 552.00, 106.35], ["M9", 556.00, 94.35], ["M9", 556.00, 100.35], ["M9", 556.00, 106.35],
  ["M9", 584.00, 14.07], ["M9", 584.00, 20.07], ["M9", 584.00, 26.07], ["M9", 588.00, 14.07], ["M9", 588.00, 20.07], ["M9", 588.00, 26.07], ["M9", 592.00, 14.07], ["M9", 592.00, 20.07], ["M9", 592.00, 26.07], ["M9", 596.00, 14.07], ["M9", 596.00, 20.07], ["M9", 596.00, 26.07],
  ["M9", 584.00, 54.21], ["M9", 584.00, 60.21], ["M9", 584.00, 66.21], ["M9", 588.00, 54.21], ["M9", 588.00, 60.21], ["M9", 588.00, 66.21], ["M9", 592.00, 54.21], ["M9", 592.00, 60.21], ["M9", 592.00, 66.21], ["M9", 596.00, 54.21], ["M9", 596.00, 60.21], ["M9", 596.00, 66.21],
  ["M9", 584.00, 94.35], ["M9", 584.00, 100.35], ["M9", 584.00, 106.35], ["M9", 588.00, 94.35], ["M9", 588.00, 100.35], ["M9", 588.00, 106.35], ["M9", 592.00, 94.35], ["M9", 592.00, 100.35], ["M9", 592.00, 106.35], ["M9", 596.00, 94.35], ["M9", 596.00, 100.35], ["M9", 596.00, 106.35],
]

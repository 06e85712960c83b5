include = "signoff/bpu.limits.toml"
design = "designs/bpu.json"
patience = 4

[vars]
table_views = "build/bpu_table/views"

[files]
synth = "build/bpu/synth/bpu.v"
def = "build/bpu/orfs/results/asap7/bpu/base/6_final.def"
gds = "build/bpu/orfs/results/asap7/bpu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

# checkpoint store
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# table banks inside each partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# table partition
[[macro]]
name = "bpu_table"
lef = "$table_views/bpu_table.lef"
gds = "$table_views/bpu_table.gds"
lib = { slow = "$table_views/bpu_table_slow.lib", typical = "$table_views/bpu_table_typical.lib", fast = "$table_views/bpu_table_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and pass a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "in shift the synchronizer stages take scan data, and the reset pins are held by the tester"

# M9 bumps of 16 um, 20 um apart along each row and alternating VDD and VSS, so that each rail has a bump
# every 40 um; three rows 40.14 um apart. Each bump feeds the M9 strap under it at three points.
[power]
mode = "func"
sources.VDD = [
  ["M9", 10.00, 14.07], ["M9", 10.00, 20.07], ["M9", 10.00, 26.07], ["M9", 10.00, 54.21], ["M9", 10.00, 60.21], ["M9", 10.00, 66.21],
  ["M9", 10.00, 94.35], ["M9", 10.00, 100.35], ["M9", 10.00, 106.35], ["M9", 50.00, 14.07], ["M9", 50.00, 20.07], ["M9", 50.00, 26.07],
  ["M9", 50.00, 54.21], ["M9", 50.00, 60.21], ["M9", 50.00, 66.21], ["M9", 50.00, 94.35], ["M9", 50.00, 100.35], ["M9", 50.00, 106.35],
  ["M9", 90.00, 14.07], ["M9", 90.00, 20.07], ["M9", 90.00, 26.07], ["M9", 90.00, 54.21], ["M9", 90.00, 60.21], ["M9", 90.00, 66.21],
  ["M9", 90.00, 94.35], ["M9", 90.00, 100.35], ["M9", 90.00, 106.35], ["M9", 130.00, 14.07], ["M9", 130.00, 20.07], ["M9", 130.00, 26.07],
  ["M9", 130.00, 54.21], ["M9", 130.00, 60.21], ["M9", 130.00, 66.21], ["M9", 130.00, 94.35], ["M9", 130.00, 100.35], ["M9", 130.00, 106.35],
  ["M9", 170.00, 14.07], ["M9", 170.00, 20.07], ["M9", 170.00, 26.07], ["M9", 170.00, 54.21], ["M9", 170.00, 60.21], ["M9", 170.00, 66.21],
  ["M9", 170.00, 94.35], ["M9", 170.00, 100.35], ["M9", 170.00, 106.35], ["M9", 210.00, 14.07], ["M9", 210.00, 20.07], ["M9", 210.00, 26.07],
  ["M9", 210.00, 54.21], ["M9", 210.00, 60.21], ["M9", 210.00, 66.21], ["M9", 210.00, 94.35], ["M9", 210.00, 100.35], ["M9", 210.00, 106.35],
  ["M9", 250.00, 14.07], ["M9", 250.00, 20.07], ["M9", 250.00, 26.07], ["M9", 250.00, 54.21], ["M9", 250.00, 60.21], ["M9", 250.00, 66.21],
  ["M9", 250.00, 94.35], ["M9", 250.00, 100.35], ["M9", 250.00, 106.35], ["M9", 290.00, 14.07], ["M9", 290.00, 20.07], ["M9", 290.00, 26.07],
  ["M9", 290.00, 54.21], ["M9", 290.00, 60.21], ["M9", 290.00, 66.21], ["M9", 290.00, 94.35], ["M9", 290.00, 100.35], ["M9", 290.00, 106.35],
  ["M9", 330.00, 14.07], ["M9", 330.00, 20.07], ["M9", 330.00, 26.07], ["M9", 330.00, 54.21], ["M9", 330.00, 60.21], ["M9", 330.00, 66.21],
  ["M9", 330.00, 94.35], ["M9", 330.00, 100.35], ["M9", 330.00, 106.35], ["M9", 370.00, 14.07], ["M9", 370.00, 20.07], ["M9", 370.00, 26.07],
  ["M9", 370.00, 54.21], ["M9", 370.00, 60.21], ["M9", 370.00, 66.21], ["M9", 370.00, 94.35], ["M9", 370.00, 100.35], ["M9", 370.00, 106.35],
  ["M9", 410.00, 14.07], ["M9", 410.00, 20.07], ["M9", 410.00, 26.07], ["M9", 410.00, 54.21], ["M9", 410.00, 60.21], ["M9", 410.00, 66.21],
  ["M9", 410.00, 94.35], ["M9", 410.00, 100.35], ["M9", 410.00, 106.35], ["M9", 450.00, 14.07], ["M9", 450.00, 20.07], ["M9", 450.00, 26.07],
  ["M9", 450.00, 54.21], ["M9", 450.00, 60.21], ["M9", 450.00, 66.21], ["M9", 450.00, 94.35], ["M9", 450.00, 100.35], ["M9", 450.00, 106.35],
  ["M9", 490.00, 14.07], ["M9", 490.00, 20.07], ["M9", 490.00, 26.07], ["M9", 490.00, 54.21], ["M9", 490.00, 60.21], ["M9", 490.00, 66.21],
  ["M9", 490.00, 94.35], ["M9", 490.00, 100.35], ["M9", 490.00, 106.35], ["M9", 530.00, 14.07], ["M9", 530.00, 20.07], ["M9", 530.00, 26.07],
  ["M9", 530.00, 54.21], ["M9", 530.00, 60.21], ["M9", 530.00, 66.21], ["M9", 530.00, 94.35], ["M9", 530.00, 100.35], ["M9", 530.00, 106.35],
  ["M9", 570.00, 14.07], ["M9", 570.00, 20.07], ["M9", 570.00, 26.07], ["M9", 570.00, 54.21], ["M9", 570.00, 60.21], ["M9", 570.00, 66.21],
  ["M9", 570.00, 94.35], ["M9", 570.00, 100.35], ["M9", 570.00, 106.35],
]
sources.VSS = [
  ["M9", 30.00, 14.07], ["M9", 30.00, 20.07], ["M9", 30.00, 26.07], ["M9", 30.00, 54.21], ["M9", 30.00, 60.21], ["M9", 30.00, 66.21],
  ["M9", 30.00, 94.35], ["M9", 30.00, 100.35], ["M9", 30.00, 106.35], ["M9", 70.00, 14.07], ["M9", 70.00, 20.07], ["M9", 70.00, 26.07],
  ["M9", 70.00, 54.21], ["M9", 70.00, 60.21], ["M9", 70.00, 66.21], ["M9", 70.00, 94.35], ["M9", 70.00, 100.35], ["M9", 70.00, 106.35],
  ["M9", 110.00, 14.07], ["M9", 110.00, 20.07], ["M9", 110.00, 26.07], ["M9", 110.00, 54.21], ["M9", 110.00, 60.21], ["M9", 110.00, 66.21],
  ["M9", 110.00, 94.35], ["M9", 110.00, 100.35], ["M9", 110.00, 106.35], ["M9", 150.00, 14.07], ["M9", 150.00, 20.07], ["M9", 150.00, 26.07],
  ["M9", 150.00, 54.21], ["M9", 150.00, 60.21], ["M9", 150.00, 66.21], ["M9", 150.00, 94.35], ["M9", 150.00, 100.35], ["M9", 150.00, 106.35],
  ["M9", 190.00, 14.07], ["M9", 190.00, 20.07], ["M9", 190.00, 26.07], ["M9", 190.00, 54.21], ["M9", 190.00, 60.21], ["M9", 190.00, 66.21],
  ["M9", 190.00, 94.35], ["M9", 190.00, 100.35], ["M9", 190.00, 106.35], ["M9", 230.00, 14.07], ["M9", 230.00, 20.07], ["M9", 230.00, 26.07],
  ["M9", 230.00, 54.21], ["M9", 230.00, 60.21], ["M9", 230.00, 66.21], ["M9", 230.00, 94.35], ["M9", 230.00, 100.35], ["M9", 230.00, 106.35],
  ["M9", 270.00, 14.07], ["M9", 270.00, 20.07], ["M9", 270.00, 26.07], ["M9", 270.00, 54.21], ["M9", 270.00, 60.21], ["M9", 270.00, 66.21],
  ["M9", 270.00, 94.35], ["M9", 270.00, 100.35], ["M9", 270.00, 106.35], ["M9", 310.00, 14.07], ["M9", 310.00, 20.07], ["M9", 310.00, 26.07],
  ["M9", 310.00, 54.21], ["M9", 310.00, 60.21], ["M9", 310.00, 66.21], ["M9", 310.00, 94.35], ["M9", 310.00, 100.35], ["M9", 310.00, 106.35],
  ["M9", 350.00, 14.07], ["M9", 350.00, 20.07], ["M9", 350.00, 26.07], ["M9", 350.00, 54.21], ["M9", 350.00, 60.21], ["M9", 350.00, 66.21],
  ["M9", 350.00, 94.35], ["M9", 350.00, 100.35], ["M9", 350.00, 106.35], ["M9", 390.00, 14.07], ["M9", 390.00, 20.07], ["M9", 390.00, 26.07],
  ["M9", 390.00, 54.21], ["M9", 390.00, 60.21], ["M9", 390.00, 66.21], ["M9", 390.00, 94.35], ["M9", 390.00, 100.35], ["M9", 390.00, 106.35],
  ["M9", 430.00, 14.07], ["M9", 430.00, 20.07], ["M9", 430.00, 26.07], ["M9", 430.00, 54.21], ["M9", 430.00, 60.21], ["M9", 430.00, 66.21],
  ["M9", 430.00, 94.35], ["M9", 430.00, 100.35], ["M9", 430.00, 106.35], ["M9", 470.00, 14.07], ["M9", 470.00, 20.07], ["M9", 470.00, 26.07],
  ["M9", 470.00, 54.21], ["M9", 470.00, 60.21], ["M9", 470.00, 66.21], ["M9", 470.00, 94.35], ["M9", 470.00, 100.35], ["M9", 470.00, 106.35],
  ["M9", 510.00, 14.07], ["M9", 510.00, 20.07], ["M9", 510.00, 26.07], ["M9", 510.00, 54.21], ["M9", 510.00, 60.21], ["M9", 510.00, 66.21],
  ["M9", 510.00, 94.35], ["M9", 510.00, 100.35], ["M9", 510.00, 106.35], ["M9", 550.00, 14.07], ["M9", 550.00, 20.07], ["M9", 550.00, 26.07],
  ["M9", 550.00, 54.21], ["M9", 550.00, 60.21], ["M9", 550.00, 66.21], ["M9", 550.00, 94.35], ["M9", 550.00, 100.35], ["M9", 550.00, 106.35],
  ["M9", 590.00, 14.07], ["M9", 590.00, 20.07], ["M9", 590.00, 26.07], ["M9", 590.00, 54.21], ["M9", 590.00, 60.21], ["M9", 590.00, 66.21],
  ["M9", 590.00, 94.35], ["M9", 590.00, 100.35], ["M9", 590.00, 106.35],
]

include = "signoff/rpe_top.limits.toml"
design = "designs/rpe_top.json"

[files]
synth = "build/rpe_top/synth/rpe_top.v"
def = "build/rpe_top/final/rpe_top.def"
gds = "build/rpe_top/final/rpe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_top.shift.sdc"]

[[macro]]
name = "rpe_engine"
lef = "build/rpe_engine/views/rpe_engine.lef"
gds = "build/rpe_engine/final/rpe_engine.gds"
lib = { slow = "build/rpe_engine/views/rpe_engine_slow.lib", typical = "build/rpe_engine/views/rpe_engine_typical.lib", fast = "build/rpe_engine/views/rpe_engine_fast.lib" }
report = "build/signoff/rpe_engine/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# feed points standing for the chip's bumps, 50 um apart on the M9 straps of each
# rail, VDD and VSS staggered by 25 um both ways
[power]
# the requirements' 1.2 mW per header table, added to its Liberty view's own figure
macro_mw.fakeram7_64x256 = 1.2
sources.VDD = [
  ["M9", 10.0, 19.07], ["M9", 10.0, 69.07], ["M9", 10.0, 119.07], ["M9", 10.0, 169.07], ["M9", 10.0, 219.07],
  ["M9", 60.0, 19.07], ["M9", 60.0, 69.07], ["M9", 60.0, 119.07], ["M9", 60.0, 169.07], ["M9", 60.0, 219.07],
  ["M9", 110.0, 19.07], ["M9", 110.0, 69.07], ["M9", 110.0, 119.07], ["M9", 110.0, 169.07], ["M9", 110.0, 219.07],
  ["M9", 160.0, 19.07], ["M9", 160.0, 69.07], ["M9", 160.0, 119.07], ["M9", 160.0, 169.07], ["M9", 160.0, 219.07],
  ["M9", 210.0, 19.07], ["M9", 210.0, 69.07], ["M9", 210.0, 119.07], ["M9", 210.0, 169.07], ["M9", 210.0, 219.07],
  ["M9", 260.0, 19.07], ["M9", 260.0, 69.07], ["M9", 260.0, 119.07], ["M9", 260.0, 169.07], ["M9", 260.0, 219.07],
  ["M9", 310.0, 19.07], ["M9", 310.0, 69.07], ["M9", 310.0, 119.07], ["M9", 310.0, 169.07], ["M9", 310.0, 219.07],
  ["M9", 360.0, 19.07], ["M9", 360.0, 69.07], ["M9", 360.0, 119.07], ["M9", 360.0, 169.07], ["M9", 360.0, 219.07],
  ["M9", 410.0, 19.07], ["M9", 410.0, 69.07], ["M9", 410.0, 119.07], ["M9", 410.0, 169.07], ["M9", 410.0, 219.07],
  ["M9", 460.0, 19.07], ["M9", 460.0, 69.07], ["M9", 460.0, 119.07], ["M9", 460.0, 169.07], ["M9", 460.0, 219.07],
  ["M9", 510.0, 19.07], ["M9", 510.0, 69.07], ["M9", 510.0, 119.07], ["M9", 510.0, 169.07], ["M9", 510.0, 219.07],
]
sources.VSS = [
  ["M9", 35.0, 44.07], ["M9", 35.0, 94.07], ["M9", 35.0, 144.07], ["M9", 35.0, 194.07], ["M9", 85.0, 44.07],
  ["M9", 85.0, 94.07], ["M9", 85.0, 144.07], ["M9", 85.0, 194.07], ["M9", 135.0, 44.07], ["M9", 135.0, 94.07],
  ["M9", 135.0, 144.07], ["M9", 135.0, 194.07], ["M9", 185.0, 44.07], ["M9", 185.0, 94.07], ["M9", 185.0, 144.07],
  ["M9", 185.0, 194.07], ["M9", 235.0, 44.07], ["M9", 235.0, 94.07], ["M9", 235.0, 144.07], ["M9", 235.0, 194.07],
  ["M9", 285.0, 44.07], ["M9", 285.0, 94.07], ["M9", 285.0, 144.07], ["M9", 285.0, 194.07], ["M9", 335.0, 44.07],
  ["M9", 335.0, 94.07], ["M9", 335.0, 144.07], ["M9", 335.0, 194.07], ["M9", 385.0, 44.07], ["M9", 385.0, 94.07],
  ["M9", 385.0, 144.07], ["M9", 385.0, 194.07], ["M9", 435.0, 44.07], ["M9", 435.0, 94.07], ["M9", 435.0, 144.07],
  ["M9", 435.0, 194.07], ["M9", 485.0, 44.07], ["M9", 485.0, 94.07], ["M9", 485.0, 144.07], ["M9", 485.0, 194.07],
]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "core reset, asynchronous at its pin, asserted at once and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
to = ["u_lite_reset.stages"]
modes = ["func"]
reason = "AXI4-Lite reset, asynchronous at its pin, asserted at once and released through a two-flop synchronizer on lite_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass their pins straight through, and the tester drives the resets"

# scan ports in mission mode, where the chains' ends are ordinary register paths on the
# south edge; the budget is the pass-through's, the tightest of the block's interfaces
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# the die outline declared at RTL freeze (bb3231a), derived in the specification
[[goal]]
figure = "die_width_um"
min = 530.927
max = 530.929

[[goal]]
figure = "die_height_um"
min = 241.919
max = 241.921

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers and table words are 32 bits and word aligned, and the interface specification ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every write is a full word, so the interface specification ignores the write strobes"

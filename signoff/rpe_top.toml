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

# feed points standing for the chip's bumps, 50 um apart on each rail, VDD and VSS
# staggered by 25 um both ways, each a 16 um pad over a crossing of its net's straps
[power]
# the requirements' 1.2 mW per header table, added to its Liberty view's own figure
macro_mw.fakeram7_64x256 = 1.2
# written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 20.0, 14.0], ["M9", 20.0, 20.0], ["M9", 20.0, 26.0], ["M9", 20.0, 64.0], ["M9", 20.0, 70.0], ["M9", 20.0, 76.0],
  ["M9", 20.0, 114.0], ["M9", 20.0, 120.0], ["M9", 20.0, 126.0], ["M9", 20.0, 164.0], ["M9", 20.0, 170.0], ["M9", 20.0, 176.0],
  ["M9", 20.0, 214.0], ["M9", 20.0, 220.0], ["M9", 20.0, 226.0], ["M9", 70.0, 14.0], ["M9", 70.0, 20.0], ["M9", 70.0, 26.0],
  ["M9", 70.0, 64.0], ["M9", 70.0, 70.0], ["M9", 70.0, 76.0], ["M9", 70.0, 114.0], ["M9", 70.0, 120.0], ["M9", 70.0, 126.0],
  ["M9", 70.0, 164.0], ["M9", 70.0, 170.0], ["M9", 70.0, 176.0], ["M9", 70.0, 214.0], ["M9", 70.0, 220.0], ["M9", 70.0, 226.0],
  ["M9", 120.0, 14.0], ["M9", 120.0, 20.0], ["M9", 120.0, 26.0], ["M9", 120.0, 64.0], ["M9", 120.0, 70.0], ["M9", 120.0, 76.0],
  ["M9", 120.0, 114.0], ["M9", 120.0, 120.0], ["M9", 120.0, 126.0], ["M9", 120.0, 164.0], ["M9", 120.0, 170.0], ["M9", 120.0, 176.0],
  ["M9", 120.0, 214.0], ["M9", 120.0, 220.0], ["M9", 120.0, 226.0], ["M9", 170.0, 14.0], ["M9", 170.0, 20.0], ["M9", 170.0, 26.0],
  ["M9", 170.0, 64.0], ["M9", 170.0, 70.0], ["M9", 170.0, 76.0], ["M9", 170.0, 114.0], ["M9", 170.0, 120.0], ["M9", 170.0, 126.0],
  ["M9", 170.0, 164.0], ["M9", 170.0, 170.0], ["M9", 170.0, 176.0], ["M9", 170.0, 214.0], ["M9", 170.0, 220.0], ["M9", 170.0, 226.0],
  ["M9", 220.0, 14.0], ["M9", 220.0, 20.0], ["M9", 220.0, 26.0], ["M9", 220.0, 64.0], ["M9", 220.0, 70.0], ["M9", 220.0, 76.0],
  ["M9", 220.0, 114.0], ["M9", 220.0, 120.0], ["M9", 220.0, 126.0], ["M9", 220.0, 164.0], ["M9", 220.0, 170.0], ["M9", 220.0, 176.0],
  ["M9", 220.0, 214.0], ["M9", 220.0, 220.0], ["M9", 220.0, 226.0], ["M9", 270.0, 14.0], ["M9", 270.0, 20.0], ["M9", 270.0, 26.0],
  ["M9", 270.0, 64.0], ["M9", 270.0, 70.0], ["M9", 270.0, 76.0], ["M9", 270.0, 114.0], ["M9", 270.0, 120.0], ["M9", 270.0, 126.0],
  ["M9", 270.0, 164.0], ["M9", 270.0, 170.0], ["M9", 270.0, 176.0], ["M9", 270.0, 214.0], ["M9", 270.0, 220.0], ["M9", 270.0, 226.0],
  ["M9", 320.0, 14.0], ["M9", 320.0, 20.0], ["M9", 320.0, 26.0], ["M9", 320.0, 64.0], ["M9", 320.0, 70.0], ["M9", 320.0, 76.0],
  ["M9", 320.0, 114.0], ["M9", 320.0, 120.0], ["M9", 320.0, 126.0], ["M9", 320.0, 164.0], ["M9", 320.0, 170.0], ["M9", 320.0, 176.0],
  ["M9", 320.0, 214.0], ["M9", 320.0, 220.0], ["M9", 320.0, 226.0], ["M9", 370.0, 14.0], ["M9", 370.0, 20.0], ["M9", 370.0, 26.0],
  ["M9", 370.0, 64.0], ["M9", 370.0, 70.0], ["M9", 370.0, 76.0], ["M9", 370.0, 114.0], ["M9", 370.0, 120.0], ["M9", 370.0, 126.0],
  ["M9", 370.0, 164.0], ["M9", 370.0, 170.0], ["M9", 370.0, 176.0], ["M9", 370.0, 214.0], ["M9", 370.0, 220.0], ["M9", 370.0, 226.0],
  ["M9", 420.0, 14.0], ["M9", 420.0, 20.0], ["M9", 420.0, 26.0], ["M9", 420.0, 64.0], ["M9", 420.0, 70.0], ["M9", 420.0, 76.0],
  ["M9", 420.0, 114.0], ["M9", 420.0, 120.0], ["M9", 420.0, 126.0], ["M9", 420.0, 164.0], ["M9", 420.0, 170.0], ["M9", 420.0, 176.0],
  ["M9", 420.0, 214.0], ["M9", 420.0, 220.0], ["M9", 420.0, 226.0], ["M9", 470.0, 14.0], ["M9", 470.0, 20.0], ["M9", 470.0, 26.0],
  ["M9", 470.0, 64.0], ["M9", 470.0, 70.0], ["M9", 470.0, 76.0], ["M9", 470.0, 114.0], ["M9", 470.0, 120.0], ["M9", 470.0, 126.0],
  ["M9", 470.0, 164.0], ["M9", 470.0, 170.0], ["M9", 470.0, 176.0], ["M9", 470.0, 214.0], ["M9", 470.0, 220.0], ["M9", 470.0, 226.0],
  ["M9", 520.0, 14.0], ["M9", 520.0, 20.0], ["M9", 520.0, 26.0], ["M9", 520.0, 64.0], ["M9", 520.0, 70.0], ["M9", 520.0, 76.0],
  ["M9", 520.0, 114.0], ["M9", 520.0, 120.0], ["M9", 520.0, 126.0], ["M9", 520.0, 164.0], ["M9", 520.0, 170.0], ["M9", 520.0, 176.0],
  ["M9", 520.0, 214.0], ["M9", 520.0, 220.0], ["M9", 520.0, 226.0],
]
sources.VSS = [
  ["M9", 45.0, 39.0], ["M9", 45.0, 45.0], ["M9", 45.0, 51.0], ["M9", 45.0, 89.0], ["M9", 45.0, 95.0], ["M9", 45.0, 101.0],
  ["M9", 45.0, 139.0], ["M9", 45.0, 145.0], ["M9", 45.0, 151.0], ["M9", 45.0, 189.0], ["M9", 45.0, 195.0], ["M9", 45.0, 201.0],
  ["M9", 95.0, 39.0], ["M9", 95.0, 45.0], ["M9", 95.0, 51.0], ["M9", 95.0, 89.0], ["M9", 95.0, 95.0], ["M9", 95.0, 101.0],
  ["M9", 95.0, 139.0], ["M9", 95.0, 145.0], ["M9", 95.0, 151.0], ["M9", 95.0, 189.0], ["M9", 95.0, 195.0], ["M9", 95.0, 201.0],
  ["M9", 145.0, 39.0], ["M9", 145.0, 45.0], ["M9", 145.0, 51.0], ["M9", 145.0, 89.0], ["M9", 145.0, 95.0], ["M9", 145.0, 101.0],
  ["M9", 145.0, 139.0], ["M9", 145.0, 145.0], ["M9", 145.0, 151.0], ["M9", 145.0, 189.0], ["M9", 145.0, 195.0], ["M9", 145.0, 201.0],
  ["M9", 195.0, 39.0], ["M9", 195.0, 45.0], ["M9", 195.0, 51.0], ["M9", 195.0, 89.0], ["M9", 195.0, 95.0], ["M9", 195.0, 101.0],
  ["M9", 195.0, 139.0], ["M9", 195.0, 145.0], ["M9", 195.0, 151.0], ["M9", 195.0, 189.0], ["M9", 195.0, 195.0], ["M9", 195.0, 201.0],
  ["M9", 245.0, 39.0], ["M9", 245.0, 45.0], ["M9", 245.0, 51.0], ["M9", 245.0, 89.0], ["M9", 245.0, 95.0], ["M9", 245.0, 101.0],
  ["M9", 245.0, 139.0], ["M9", 245.0, 145.0], ["M9", 245.0, 151.0], ["M9", 245.0, 189.0], ["M9", 245.0, 195.0], ["M9", 245.0, 201.0],
  ["M9", 295.0, 39.0], ["M9", 295.0, 45.0], ["M9", 295.0, 51.0], ["M9", 295.0, 89.0], ["M9", 295.0, 95.0], ["M9", 295.0, 101.0],
  ["M9", 295.0, 139.0], ["M9", 295.0, 145.0], ["M9", 295.0, 151.0], ["M9", 295.0, 189.0], ["M9", 295.0, 195.0], ["M9", 295.0, 201.0],
  ["M9", 345.0, 39.0], ["M9", 345.0, 45.0], ["M9", 345.0, 51.0], ["M9", 345.0, 89.0], ["M9", 345.0, 95.0], ["M9", 345.0, 101.0],
  ["M9", 345.0, 139.0], ["M9", 345.0, 145.0], ["M9", 345.0, 151.0], ["M9", 345.0, 189.0], ["M9", 345.0, 195.0], ["M9", 345.0, 201.0],
  ["M9", 395.0, 39.0], ["M9", 395.0, 45.0], ["M9", 395.0, 51.0], ["M9", 395.0, 89.0], ["M9", 395.0, 95.0], ["M9", 395.0, 101.0],
  ["M9", 395.0, 139.0], ["M9", 395.0, 145.0], ["M9", 395.0, 151.0], ["M9", 395.0, 189.0], ["M9", 395.0, 195.0], ["M9", 395.0, 201.0],
  ["M9", 445.0, 39.0], ["M9", 445.0, 45.0], ["M9", 445.0, 51.0], ["M9", 445.0, 89.0], ["M9", 445.0, 95.0], ["M9", 445.0, 101.0],
  ["M9", 445.0, 139.0], ["M9", 445.0, 145.0], ["M9", 445.0, 151.0], ["M9", 445.0, 189.0], ["M9", 445.0, 195.0], ["M9", 445.0, 201.0],
  ["M9", 495.0, 39.0], ["M9", 495.0, 45.0], ["M9", 495.0, 51.0], ["M9", 495.0, 89.0], ["M9", 495.0, 95.0], ["M9", 495.0, 101.0],
  ["M9", 495.0, 139.0], ["M9", 495.0, 145.0], ["M9", 495.0, 151.0], ["M9", 495.0, 189.0], ["M9", 495.0, 195.0], ["M9", 495.0, 201.0],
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

# faults in the engine skip field, in the engines' busy flags and ingress ready, in the matcher's
# order between engines and in the parser's reset, which the bench must catch
[[fault]]
patch = "tests/faults/skip_alert_engine.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skip_byte_sum.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_merge_header_alerts.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_header_queue.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_unpromised.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_partial_header.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/order_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/entry_reset.patch"
fails = "bench"

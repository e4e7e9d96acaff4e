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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at its pin, two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["lite_rst_n"]
modes = ["func"]
reason = "AXI4-Lite reset, asynchronous at its pin, two-flop synchronizer on lite_clk"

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

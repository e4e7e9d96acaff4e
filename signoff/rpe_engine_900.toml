include = "signoff/rpe_engine_900.limits.toml"
design = "designs/rpe_engine_900.json"

[files]
synth = "build/rpe_engine_900/synth/rpe_engine.v"
def = "build/rpe_engine_900/final/rpe_engine.def"
gds = "build/rpe_engine_900/final/rpe_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpe_engine_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_engine_900.shift.sdc"]

# partition ports: 0.60 ns of the period outside, the rest inside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# macro powers of the requirements scaled by 900/800, since each macro reads or writes
# once a cycle: 1.6875 mW per transition bank and 0.9 mW per other macro; the accept
# table shares the banks' master and is given 1.6875 mW too
[power]
macro_mw.fakeram_256x64 = 1.6875
macro_mw.fakeram7_256x32 = 0.9
macro_mw.fakeram_256x128 = 0.9

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the byte offset within a 32-bit word; every configuration access is word aligned, as the interface specification gives the engine window, so the engine never reads these two bits"

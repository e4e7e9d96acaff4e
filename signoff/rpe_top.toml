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
# staggered by 25 um both ways, each a 16 um pad over its net's M9 strap group
[power]
# the requirements' 1.2 mW per header table, added to its Liberty view's own figure
macro_mw.fakeram7_64x256 = 1.2
# written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 15.5, 14.0], ["M9", 15.5, 20.0], ["M9", 15.5, 26.0], ["M9", 18.5, 14.0], ["M9", 18.5, 20.0], ["M9", 18.5, 26.0],
  ["M9", 21.5, 14.0], ["M9", 21.5, 20.0], ["M9", 21.5, 26.0], ["M9", 24.5, 14.0], ["M9", 24.5, 20.0], ["M9", 24.5, 26.0],
  ["M9", 15.5, 64.0], ["M9", 15.5, 70.0], ["M9", 15.5, 76.0], ["M9", 18.5, 64.0], ["M9", 18.5, 70.0], ["M9", 18.5, 76.0],
  ["M9", 21.5, 64.0], ["M9", 21.5, 70.0], ["M9", 21.5, 76.0], ["M9", 24.5, 64.0], ["M9", 24.5, 70.0], ["M9", 24.5, 76.0],
  ["M9", 15.5, 114.0], ["M9", 15.5, 120.0], ["M9", 15.5, 126.0], ["M9", 18.5, 114.0], ["M9", 18.5, 120.0], ["M9", 18.5, 126.0],
  ["M9", 21.5, 114.0], ["M9", 21.5, 120.0], ["M9", 21.5, 126.0], ["M9", 24.5, 114.0], ["M9", 24.5, 120.0], ["M9", 24.5, 126.0],
  ["M9", 15.5, 164.0], ["M9", 15.5, 170.0], ["M9", 15.5, 176.0], ["M9", 18.5, 164.0], ["M9", 18.5, 170.0], ["M9", 18.5, 176.0],
  ["M9", 21.5, 164.0], ["M9", 21.5, 170.0], ["M9", 21.5, 176.0], ["M9", 24.5, 164.0], ["M9", 24.5, 170.0], ["M9", 24.5, 176.0],
  ["M9", 15.5, 214.0], ["M9", 15.5, 220.0], ["M9", 15.5, 226.0], ["M9", 18.5, 214.0], ["M9", 18.5, 220.0], ["M9", 18.5, 226.0],
  ["M9", 21.5, 214.0], ["M9", 21.5, 220.0], ["M9", 21.5, 226.0], ["M9", 24.5, 214.0], ["M9", 24.5, 220.0], ["M9", 24.5, 226.0],
  ["M9", 65.5, 14.0], ["M9", 65.5, 20.0], ["M9", 65.5, 26.0], ["M9", 68.5, 14.0], ["M9", 68.5, 20.0], ["M9", 68.5, 26.0],
  ["M9", 71.5, 14.0], ["M9", 71.5, 20.0], ["M9", 71.5, 26.0], ["M9", 74.5, 14.0], ["M9", 74.5, 20.0], ["M9", 74.5, 26.0],
  ["M9", 65.5, 64.0], ["M9", 65.5, 70.0], ["M9", 65.5, 76.0], ["M9", 68.5, 64.0], ["M9", 68.5, 70.0], ["M9", 68.5, 76.0],
  ["M9", 71.5, 64.0], ["M9", 71.5, 70.0], ["M9", 71.5, 76.0], ["M9", 74.5, 64.0], ["M9", 74.5, 70.0], ["M9", 74.5, 76.0],
  ["M9", 65.5, 114.0], ["M9", 65.5, 120.0], ["M9", 65.5, 126.0], ["M9", 68.5, 114.0], ["M9", 68.5, 120.0], ["M9", 68.5, 126.0],
  ["M9", 71.5, 114.0], ["M9", 71.5, 120.0], ["M9", 71.5, 126.0], ["M9", 74.5, 114.0], ["M9", 74.5, 120.0], ["M9", 74.5, 126.0],
  ["M9", 65.5, 164.0], ["M9", 65.5, 170.0], ["M9", 65.5, 176.0], ["M9", 68.5, 164.0], ["M9", 68.5, 170.0], ["M9", 68.5, 176.0],
  ["M9", 71.5, 164.0], ["M9", 71.5, 170.0], ["M9", 71.5, 176.0], ["M9", 74.5, 164.0], ["M9", 74.5, 170.0], ["M9", 74.5, 176.0],
  ["M9", 65.5, 214.0], ["M9", 65.5, 220.0], ["M9", 65.5, 226.0], ["M9", 68.5, 214.0], ["M9", 68.5, 220.0], ["M9", 68.5, 226.0],
  ["M9", 71.5, 214.0], ["M9", 71.5, 220.0], ["M9", 71.5, 226.0], ["M9", 74.5, 214.0], ["M9", 74.5, 220.0], ["M9", 74.5, 226.0],
  ["M9", 115.5, 14.0], ["M9", 115.5, 20.0], ["M9", 115.5, 26.0], ["M9", 118.5, 14.0], ["M9", 118.5, 20.0], ["M9", 118.5, 26.0],
  ["M9", 121.5, 14.0], ["M9", 121.5, 20.0], ["M9", 121.5, 26.0], ["M9", 124.5, 14.0], ["M9", 124.5, 20.0], ["M9", 124.5, 26.0],
  ["M9", 115.5, 64.0], ["M9", 115.5, 70.0], ["M9", 115.5, 76.0], ["M9", 118.5, 64.0], ["M9", 118.5, 70.0], ["M9", 118.5, 76.0],
  ["M9", 121.5, 64.0], ["M9", 121.5, 70.0], ["M9", 121.5, 76.0], ["M9", 124.5, 64.0], ["M9", 124.5, 70.0], ["M9", 124.5, 76.0],
  ["M9", 115.5, 114.0], ["M9", 115.5, 120.0], ["M9", 115.5, 126.0], ["M9", 118.5, 114.0], ["M9", 118.5, 120.0], ["M9", 118.5, 126.0],
  ["M9", 121.5, 114.0], ["M9", 121.5, 120.0], ["M9", 121.5, 126.0], ["M9", 124.5, 114.0], ["M9", 124.5, 120.0], ["M9", 124.5, 126.0],
  ["M9", 115.5, 164.0], ["M9", 115.5, 170.0], ["M9", 115.5, 176.0], ["M9", 118.5, 164.0], ["M9", 118.5, 170.0], ["M9", 118.5, 176.0],
  ["M9", 121.5, 164.0], ["M9", 121.5, 170.0], ["M9", 121.5, 176.0], ["M9", 124.5, 164.0], ["M9", 124.5, 170.0], ["M9", 124.5, 176.0],
  ["M9", 115.5, 214.0], ["M9", 115.5, 220.0], ["M9", 115.5, 226.0], ["M9", 118.5, 214.0], ["M9", 118.5, 220.0], ["M9", 118.5, 226.0],
  ["M9", 121.5, 214.0], ["M9", 121.5, 220.0], ["M9", 121.5, 226.0], ["M9", 124.5, 214.0], ["M9", 124.5, 220.0], ["M9", 124.5, 226.0],
  ["M9", 165.5, 14.0], ["M9", 165.5, 20.0], ["M9", 165.5, 26.0], ["M9", 168.5, 14.0], ["M9", 168.5, 20.0], ["M9", 168.5, 26.0],
  ["M9", 171.5, 14.0], ["M9", 171.5, 20.0], ["M9", 171.5, 26.0], ["M9", 174.5, 14.0], ["M9", 174.5, 20.0], ["M9", 174.5, 26.0],
  ["M9", 165.5, 64.0], ["M9", 165.5, 70.0], ["M9", 165.5, 76.0], ["M9", 168.5, 64.0], ["M9", 168.5, 70.0], ["M9", 168.5, 76.0],
  ["M9", 171.5, 64.0], ["M9", 171.5, 70.0], ["M9", 171.5, 76.0], ["M9", 174.5, 64.0], ["M9", 174.5, 70.0], ["M9", 174.5, 76.0],
  ["M9", 165.5, 114.0], ["M9", 165.5, 120.0], ["M9", 165.5, 126.0], ["M9", 168.5, 114.0], ["M9", 168.5, 120.0], ["M9", 168.5, 126.0],
  ["M9", 171.5, 114.0], ["M9", 171.5, 120.0], ["M9", 171.5, 126.0], ["M9", 174.5, 114.0], ["M9", 174.5, 120.0], ["M9", 174.5, 126.0],
  ["M9", 165.5, 164.0], ["M9", 165.5, 170.0], ["M9", 165.5, 176.0], ["M9", 168.5, 164.0], ["M9", 168.5, 170.0], ["M9", 168.5, 176.0],
  ["M9", 171.5, 164.0], ["M9", 171.5, 170.0], ["M9", 171.5, 176.0], ["M9", 174.5, 164.0], ["M9", 174.5, 170.0], ["M9", 174.5, 176.0],
  ["M9", 165.5, 214.0], ["M9", 165.5, 220.0], ["M9", 165.5, 226.0], ["M9", 168.5, 214.0], ["M9", 168.5, 220.0], ["M9", 168.5, 226.0],
  ["M9", 171.5, 214.0], ["M9", 171.5, 220.0], ["M9", 171.5, 226.0], ["M9", 174.5, 214.0], ["M9", 174.5, 220.0], ["M9", 174.5, 226.0],
  ["M9", 215.5, 14.0], ["M9", 215.5, 20.0], ["M9", 215.5, 26.0], ["M9", 218.5, 14.0], ["M9", 218.5, 20.0], ["M9", 218.5, 26.0],
  ["M9", 221.5, 14.0], ["M9", 221.5, 20.0], ["M9", 221.5, 26.0], ["M9", 224.5, 14.0], ["M9", 224.5, 20.0], ["M9", 224.5, 26.0],
  ["M9", 215.5, 64.0], ["M9", 215.5, 70.0], ["M9", 215.5, 76.0], ["M9", 218.5, 64.0], ["M9", 218.5, 70.0], ["M9", 218.5, 76.0],
  ["M9", 221.5, 64.0], ["M9", 221.5, 70.0], ["M9", 221.5, 76.0], ["M9", 224.5, 64.0], ["M9", 224.5, 70.0], ["M9", 224.5, 76.0],
  ["M9", 215.5, 114.0], ["M9", 215.5, 120.0], ["M9", 215.5, 126.0], ["M9", 218.5, 114.0], ["M9", 218.5, 120.0], ["M9", 218.5, 126.0],
  ["M9", 221.5, 114.0], ["M9", 221.5, 120.0], ["M9", 221.5, 126.0], ["M9", 224.5, 114.0], ["M9", 224.5, 120.0], ["M9", 224.5, 126.0],
  ["M9", 215.5, 164.0], ["M9", 215.5, 170.0], ["M9", 215.5, 176.0], ["M9", 218.5, 164.0], ["M9", 218.5, 170.0], ["M9", 218.5, 176.0],
  ["M9", 221.5, 164.0], ["M9", 221.5, 170.0], ["M9", 221.5, 176.0], ["M9", 224.5, 164.0], ["M9", 224.5, 170.0], ["M9", 224.5, 176.0],
  ["M9", 215.5, 214.0], ["M9", 215.5, 220.0], ["M9", 215.5, 226.0], ["M9", 218.5, 214.0], ["M9", 218.5, 220.0], ["M9", 218.5, 226.0],
  ["M9", 221.5, 214.0], ["M9", 221.5, 220.0], ["M9", 221.5, 226.0], ["M9", 224.5, 214.0], ["M9", 224.5, 220.0], ["M9", 224.5, 226.0],
  ["M9", 265.5, 14.0], ["M9", 265.5, 20.0], ["M9", 265.5, 26.0], ["M9", 268.5, 14.0], ["M9", 268.5, 20.0], ["M9", 268.5, 26.0],
  ["M9", 271.5, 14.0], ["M9", 271.5, 20.0], ["M9", 271.5, 26.0], ["M9", 274.5, 14.0], ["M9", 274.5, 20.0], ["M9", 274.5, 26.0],
  ["M9", 265.5, 64.0], ["M9", 265.5, 70.0], ["M9", 265.5, 76.0], ["M9", 268.5, 64.0], ["M9", 268.5, 70.0], ["M9", 268.5, 76.0],
  ["M9", 271.5, 64.0], ["M9", 271.5, 70.0], ["M9", 271.5, 76.0], ["M9", 274.5, 64.0], ["M9", 274.5, 70.0], ["M9", 274.5, 76.0],
  ["M9", 265.5, 114.0], ["M9", 265.5, 120.0], ["M9", 265.5, 126.0], ["M9", 268.5, 114.0], ["M9", 268.5, 120.0], ["M9", 268.5, 126.0],
  ["M9", 271.5, 114.0], ["M9", 271.5, 120.0], ["M9", 271.5, 126.0], ["M9", 274.5, 114.0], ["M9", 274.5, 120.0], ["M9", 274.5, 126.0],
  ["M9", 265.5, 164.0], ["M9", 265.5, 170.0], ["M9", 265.5, 176.0], ["M9", 268.5, 164.0], ["M9", 268.5, 170.0], ["M9", 268.5, 176.0],
  ["M9", 271.5, 164.0], ["M9", 271.5, 170.0], ["M9", 271.5, 176.0], ["M9", 274.5, 164.0], ["M9", 274.5, 170.0], ["M9", 274.5, 176.0],
  ["M9", 265.5, 214.0], ["M9", 265.5, 220.0], ["M9", 265.5, 226.0], ["M9", 268.5, 214.0], ["M9", 268.5, 220.0], ["M9", 268.5, 226.0],
  ["M9", 271.5, 214.0], ["M9", 271.5, 220.0], ["M9", 271.5, 226.0], ["M9", 274.5, 214.0], ["M9", 274.5, 220.0], ["M9", 274.5, 226.0],
  ["M9", 315.5, 14.0], ["M9", 315.5, 20.0], ["M9", 315.5, 26.0], ["M9", 318.5, 14.0], ["M9", 318.5, 20.0], ["M9", 318.5, 26.0],
  ["M9", 321.5, 14.0], ["M9", 321.5, 20.0], ["M9", 321.5, 26.0], ["M9", 324.5, 14.0], ["M9", 324.5, 20.0], ["M9", 324.5, 26.0],
  ["M9", 315.5, 64.0], ["M9", 315.5, 70.0], ["M9", 315.5, 76.0], ["M9", 318.5, 64.0], ["M9", 318.5, 70.0], ["M9", 318.5, 76.0],
  ["M9", 321.5, 64.0], ["M9", 321.5, 70.0], ["M9", 321.5, 76.0], ["M9", 324.5, 64.0], ["M9", 324.5, 70.0], ["M9", 324.5, 76.0],
  ["M9", 315.5, 114.0], ["M9", 315.5, 120.0], ["M9", 315.5, 126.0], ["M9", 318.5, 114.0], ["M9", 318.5, 120.0], ["M9", 318.5, 126.0],
  ["M9", 321.5, 114.0], ["M9", 321.5, 120.0], ["M9", 321.5, 126.0], ["M9", 324.5, 114.0], ["M9", 324.5, 120.0], ["M9", 324.5, 126.0],
  ["M9", 315.5, 164.0], ["M9", 315.5, 170.0], ["M9", 315.5, 176.0], ["M9", 318.5, 164.0], ["M9", 318.5, 170.0], ["M9", 318.5, 176.0],
  ["M9", 321.5, 164.0], ["M9", 321.5, 170.0], ["M9", 321.5, 176.0], ["M9", 324.5, 164.0], ["M9", 324.5, 170.0], ["M9", 324.5, 176.0],
  ["M9", 315.5, 214.0], ["M9", 315.5, 220.0], ["M9", 315.5, 226.0], ["M9", 318.5, 214.0], ["M9", 318.5, 220.0], ["M9", 318.5, 226.0],
  ["M9", 321.5, 214.0], ["M9", 321.5, 220.0], ["M9", 321.5, 226.0], ["M9", 324.5, 214.0], ["M9", 324.5, 220.0], ["M9", 324.5, 226.0],
  ["M9", 365.5, 14.0], ["M9", 365.5, 20.0], ["M9", 365.5, 26.0], ["M9", 368.5, 14.0], ["M9", 368.5, 20.0], ["M9", 368.5, 26.0],
  ["M9", 371.5, 14.0], ["M9", 371.5, 20.0], ["M9", 371.5, 26.0], ["M9", 374.5, 14.0], ["M9", 374.5, 20.0], ["M9", 374.5, 26.0],
  ["M9", 365.5, 64.0], ["M9", 365.5, 70.0], ["M9", 365.5, 76.0], ["M9", 368.5, 64.0], ["M9", 368.5, 70.0], ["M9", 368.5, 76.0],
  ["M9", 371.5, 64.0], ["M9", 371.5, 70.0], ["M9", 371.5, 76.0], ["M9", 374.5, 64.0], ["M9", 374.5, 70.0], ["M9", 374.5, 76.0],
  ["M9", 365.5, 114.0], ["M9", 365.5, 120.0], ["M9", 365.5, 126.0], ["M9", 368.5, 114.0], ["M9", 368.5, 120.0], ["M9", 368.5, 126.0],
  ["M9", 371.5, 114.0], ["M9", 371.5, 120.0], ["M9", 371.5, 126.0], ["M9", 374.5, 114.0], ["M9", 374.5, 120.0], ["M9", 374.5, 126.0],
  ["M9", 365.5, 164.0], ["M9", 365.5, 170.0], ["M9", 365.5, 176.0], ["M9", 368.5, 164.0], ["M9", 368.5, 170.0], ["M9", 368.5, 176.0],
  ["M9", 371.5, 164.0], ["M9", 371.5, 170.0], ["M9", 371.5, 176.0], ["M9", 374.5, 164.0], ["M9", 374.5, 170.0], ["M9", 374.5, 176.0],
  ["M9", 365.5, 214.0], ["M9", 365.5, 220.0], ["M9", 365.5, 226.0], ["M9", 368.5, 214.0], ["M9", 368.5, 220.0], ["M9", 368.5, 226.0],
  ["M9", 371.5, 214.0], ["M9", 371.5, 220.0], ["M9", 371.5, 226.0], ["M9", 374.5, 214.0], ["M9", 374.5, 220.0], ["M9", 374.5, 226.0],
  ["M9", 415.5, 14.0], ["M9", 415.5, 20.0], ["M9", 415.5, 26.0], ["M9", 418.5, 14.0], ["M9", 418.5, 20.0], ["M9", 418.5, 26.0],
  ["M9", 421.5, 14.0], ["M9", 421.5, 20.0], ["M9", 421.5, 26.0], ["M9", 424.5, 14.0], ["M9", 424.5, 20.0], ["M9", 424.5, 26.0],
  ["M9", 415.5, 64.0], ["M9", 415.5, 70.0], ["M9", 415.5, 76.0], ["M9", 418.5, 64.0], ["M9", 418.5, 70.0], ["M9", 418.5, 76.0],
  ["M9", 421.5, 64.0], ["M9", 421.5, 70.0], ["M9", 421.5, 76.0], ["M9", 424.5, 64.0], ["M9", 424.5, 70.0], ["M9", 424.5, 76.0],
  ["M9", 415.5, 114.0], ["M9", 415.5, 120.0], ["M9", 415.5, 126.0], ["M9", 418.5, 114.0], ["M9", 418.5, 120.0], ["M9", 418.5, 126.0],
  ["M9", 421.5, 114.0], ["M9", 421.5, 120.0], ["M9", 421.5, 126.0], ["M9", 424.5, 114.0], ["M9", 424.5, 120.0], ["M9", 424.5, 126.0],
  ["M9", 415.5, 164.0], ["M9", 415.5, 170.0], ["M9", 415.5, 176.0], ["M9", 418.5, 164.0], ["M9", 418.5, 170.0], ["M9", 418.5, 176.0],
  ["M9", 421.5, 164.0], ["M9", 421.5, 170.0], ["M9", 421.5, 176.0], ["M9", 424.5, 164.0], ["M9", 424.5, 170.0], ["M9", 424.5, 176.0],
  ["M9", 415.5, 214.0], ["M9", 415.5, 220.0], ["M9", 415.5, 226.0], ["M9", 418.5, 214.0], ["M9", 418.5, 220.0], ["M9", 418.5, 226.0],
  ["M9", 421.5, 214.0], ["M9", 421.5, 220.0], ["M9", 421.5, 226.0], ["M9", 424.5, 214.0], ["M9", 424.5, 220.0], ["M9", 424.5, 226.0],
  ["M9", 465.5, 14.0], ["M9", 465.5, 20.0], ["M9", 465.5, 26.0], ["M9", 468.5, 14.0], ["M9", 468.5, 20.0], ["M9", 468.5, 26.0],
  ["M9", 471.5, 14.0], ["M9", 471.5, 20.0], ["M9", 471.5, 26.0], ["M9", 474.5, 14.0], ["M9", 474.5, 20.0], ["M9", 474.5, 26.0],
  ["M9", 465.5, 64.0], ["M9", 465.5, 70.0], ["M9", 465.5, 76.0], ["M9", 468.5, 64.0], ["M9", 468.5, 70.0], ["M9", 468.5, 76.0],
  ["M9", 471.5, 64.0], ["M9", 471.5, 70.0], ["M9", 471.5, 76.0], ["M9", 474.5, 64.0], ["M9", 474.5, 70.0], ["M9", 474.5, 76.0],
  ["M9", 465.5, 114.0], ["M9", 465.5, 120.0], ["M9", 465.5, 126.0], ["M9", 468.5, 114.0], ["M9", 468.5, 120.0], ["M9", 468.5, 126.0],
  ["M9", 471.5, 114.0], ["M9", 471.5, 120.0], ["M9", 471.5, 126.0], ["M9", 474.5, 114.0], ["M9", 474.5, 120.0], ["M9", 474.5, 126.0],
  ["M9", 465.5, 164.0], ["M9", 465.5, 170.0], ["M9", 465.5, 176.0], ["M9", 468.5, 164.0], ["M9", 468.5, 170.0], ["M9", 468.5, 176.0],
  ["M9", 471.5, 164.0], ["M9", 471.5, 170.0], ["M9", 471.5, 176.0], ["M9", 474.5, 164.0], ["M9", 474.5, 170.0], ["M9", 474.5, 176.0],
  ["M9", 465.5, 214.0], ["M9", 465.5, 220.0], ["M9", 465.5, 226.0], ["M9", 468.5, 214.0], ["M9", 468.5, 220.0], ["M9", 468.5, 226.0],
  ["M9", 471.5, 214.0], ["M9", 471.5, 220.0], ["M9", 471.5, 226.0], ["M9", 474.5, 214.0], ["M9", 474.5, 220.0], ["M9", 474.5, 226.0],
  ["M9", 515.5, 14.0], ["M9", 515.5, 20.0], ["M9", 515.5, 26.0], ["M9", 518.5, 14.0], ["M9", 518.5, 20.0], ["M9", 518.5, 26.0],
  ["M9", 521.5, 14.0], ["M9", 521.5, 20.0], ["M9", 521.5, 26.0], ["M9", 524.5, 14.0], ["M9", 524.5, 20.0], ["M9", 524.5, 26.0],
  ["M9", 515.5, 64.0], ["M9", 515.5, 70.0], ["M9", 515.5, 76.0], ["M9", 518.5, 64.0], ["M9", 518.5, 70.0], ["M9", 518.5, 76.0],
  ["M9", 521.5, 64.0], ["M9", 521.5, 70.0], ["M9", 521.5, 76.0], ["M9", 524.5, 64.0], ["M9", 524.5, 70.0], ["M9", 524.5, 76.0],
  ["M9", 515.5, 114.0], ["M9", 515.5, 120.0], ["M9", 515.5, 126.0], ["M9", 518.5, 114.0], ["M9", 518.5, 120.0], ["M9", 518.5, 126.0],
  ["M9", 521.5, 114.0], ["M9", 521.5, 120.0], ["M9", 521.5, 126.0], ["M9", 524.5, 114.0], ["M9", 524.5, 120.0], ["M9", 524.5, 126.0],
  ["M9", 515.5, 164.0], ["M9", 515.5, 170.0], ["M9", 515.5, 176.0], ["M9", 518.5, 164.0], ["M9", 518.5, 170.0], ["M9", 518.5, 176.0],
  ["M9", 521.5, 164.0], ["M9", 521.5, 170.0], ["M9", 521.5, 176.0], ["M9", 524.5, 164.0], ["M9", 524.5, 170.0], ["M9", 524.5, 176.0],
  ["M9", 515.5, 214.0], ["M9", 515.5, 220.0], ["M9", 515.5, 226.0], ["M9", 518.5, 214.0], ["M9", 518.5, 220.0], ["M9", 518.5, 226.0],
  ["M9", 521.5, 214.0], ["M9", 521.5, 220.0], ["M9", 521.5, 226.0], ["M9", 524.5, 214.0], ["M9", 524.5, 220.0], ["M9", 524.5, 226.0],
]
sources.VSS = [
  ["M9", 40.5, 39.0], ["M9", 40.5, 45.0], ["M9", 40.5, 51.0], ["M9", 43.5, 39.0], ["M9", 43.5, 45.0], ["M9", 43.5, 51.0],
  ["M9", 46.5, 39.0], ["M9", 46.5, 45.0], ["M9", 46.5, 51.0], ["M9", 49.5, 39.0], ["M9", 49.5, 45.0], ["M9", 49.5, 51.0],
  ["M9", 40.5, 89.0], ["M9", 40.5, 95.0], ["M9", 40.5, 101.0], ["M9", 43.5, 89.0], ["M9", 43.5, 95.0], ["M9", 43.5, 101.0],
  ["M9", 46.5, 89.0], ["M9", 46.5, 95.0], ["M9", 46.5, 101.0], ["M9", 49.5, 89.0], ["M9", 49.5, 95.0], ["M9", 49.5, 101.0],
  ["M9", 40.5, 139.0], ["M9", 40.5, 145.0], ["M9", 40.5, 151.0], ["M9", 43.5, 139.0], ["M9", 43.5, 145.0], ["M9", 43.5, 151.0],
  ["M9", 46.5, 139.0], ["M9", 46.5, 145.0], ["M9", 46.5, 151.0], ["M9", 49.5, 139.0], ["M9", 49.5, 145.0], ["M9", 49.5, 151.0],
  ["M9", 40.5, 189.0], ["M9", 40.5, 195.0], ["M9", 40.5, 201.0], ["M9", 43.5, 189.0], ["M9", 43.5, 195.0], ["M9", 43.5, 201.0],
  ["M9", 46.5, 189.0], ["M9", 46.5, 195.0], ["M9", 46.5, 201.0], ["M9", 49.5, 189.0], ["M9", 49.5, 195.0], ["M9", 49.5, 201.0],
  ["M9", 90.5, 39.0], ["M9", 90.5, 45.0], ["M9", 90.5, 51.0], ["M9", 93.5, 39.0], ["M9", 93.5, 45.0], ["M9", 93.5, 51.0],
  ["M9", 96.5, 39.0], ["M9", 96.5, 45.0], ["M9", 96.5, 51.0], ["M9", 99.5, 39.0], ["M9", 99.5, 45.0], ["M9", 99.5, 51.0],
  ["M9", 90.5, 89.0], ["M9", 90.5, 95.0], ["M9", 90.5, 101.0], ["M9", 93.5, 89.0], ["M9", 93.5, 95.0], ["M9", 93.5, 101.0],
  ["M9", 96.5, 89.0], ["M9", 96.5, 95.0], ["M9", 96.5, 101.0], ["M9", 99.5, 89.0], ["M9", 99.5, 95.0], ["M9", 99.5, 101.0],
  ["M9", 90.5, 139.0], ["M9", 90.5, 145.0], ["M9", 90.5, 151.0], ["M9", 93.5, 139.0], ["M9", 93.5, 145.0], ["M9", 93.5, 151.0],
  ["M9", 96.5, 139.0], ["M9", 96.5, 145.0], ["M9", 96.5, 151.0], ["M9", 99.5, 139.0], ["M9", 99.5, 145.0], ["M9", 99.5, 151.0],
  ["M9", 90.5, 189.0], ["M9", 90.5, 195.0], ["M9", 90.5, 201.0], ["M9", 93.5, 189.0], ["M9", 93.5, 195.0], ["M9", 93.5, 201.0],
  ["M9", 96.5, 189.0], ["M9", 96.5, 195.0], ["M9", 96.5, 201.0], ["M9", 99.5, 189.0], ["M9", 99.5, 195.0], ["M9", 99.5, 201.0],
  ["M9", 140.5, 39.0], ["M9", 140.5, 45.0], ["M9", 140.5, 51.0], ["M9", 143.5, 39.0], ["M9", 143.5, 45.0], ["M9", 143.5, 51.0],
  ["M9", 146.5, 39.0], ["M9", 146.5, 45.0], ["M9", 146.5, 51.0], ["M9", 149.5, 39.0], ["M9", 149.5, 45.0], ["M9", 149.5, 51.0],
  ["M9", 140.5, 89.0], ["M9", 140.5, 95.0], ["M9", 140.5, 101.0], ["M9", 143.5, 89.0], ["M9", 143.5, 95.0], ["M9", 143.5, 101.0],
  ["M9", 146.5, 89.0], ["M9", 146.5, 95.0], ["M9", 146.5, 101.0], ["M9", 149.5, 89.0], ["M9", 149.5, 95.0], ["M9", 149.5, 101.0],
  ["M9", 140.5, 139.0], ["M9", 140.5, 145.0], ["M9", 140.5, 151.0], ["M9", 143.5, 139.0], ["M9", 143.5, 145.0], ["M9", 143.5, 151.0],
  ["M9", 146.5, 139.0], ["M9", 146.5, 145.0], ["M9", 146.5, 151.0], ["M9", 149.5, 139.0], ["M9", 149.5, 145.0], ["M9", 149.5, 151.0],
  ["M9", 140.5, 189.0], ["M9", 140.5, 195.0], ["M9", 140.5, 201.0], ["M9", 143.5, 189.0], ["M9", 143.5, 195.0], ["M9", 143.5, 201.0],
  ["M9", 146.5, 189.0], ["M9", 146.5, 195.0], ["M9", 146.5, 201.0], ["M9", 149.5, 189.0], ["M9", 149.5, 195.0], ["M9", 149.5, 201.0],
  ["M9", 190.5, 39.0], ["M9", 190.5, 45.0], ["M9", 190.5, 51.0], ["M9", 193.5, 39.0], ["M9", 193.5, 45.0], ["M9", 193.5, 51.0],
  ["M9", 196.5, 39.0], ["M9", 196.5, 45.0], ["M9", 196.5, 51.0], ["M9", 199.5, 39.0], ["M9", 199.5, 45.0], ["M9", 199.5, 51.0],
  ["M9", 190.5, 89.0], ["M9", 190.5, 95.0], ["M9", 190.5, 101.0], ["M9", 193.5, 89.0], ["M9", 193.5, 95.0], ["M9", 193.5, 101.0],
  ["M9", 196.5, 89.0], ["M9", 196.5, 95.0], ["M9", 196.5, 101.0], ["M9", 199.5, 89.0], ["M9", 199.5, 95.0], ["M9", 199.5, 101.0],
  ["M9", 190.5, 139.0], ["M9", 190.5, 145.0], ["M9", 190.5, 151.0], ["M9", 193.5, 139.0], ["M9", 193.5, 145.0], ["M9", 193.5, 151.0],
  ["M9", 196.5, 139.0], ["M9", 196.5, 145.0], ["M9", 196.5, 151.0], ["M9", 199.5, 139.0], ["M9", 199.5, 145.0], ["M9", 199.5, 151.0],
  ["M9", 190.5, 189.0], ["M9", 190.5, 195.0], ["M9", 190.5, 201.0], ["M9", 193.5, 189.0], ["M9", 193.5, 195.0], ["M9", 193.5, 201.0],
  ["M9", 196.5, 189.0], ["M9", 196.5, 195.0], ["M9", 196.5, 201.0], ["M9", 199.5, 189.0], ["M9", 199.5, 195.0], ["M9", 199.5, 201.0],
  ["M9", 240.5, 39.0], ["M9", 240.5, 45.0], ["M9", 240.5, 51.0], ["M9", 243.5, 39.0], ["M9", 243.5, 45.0], ["M9", 243.5, 51.0],
  ["M9", 246.5, 39.0], ["M9", 246.5, 45.0], ["M9", 246.5, 51.0], ["M9", 249.5, 39.0], ["M9", 249.5, 45.0], ["M9", 249.5, 51.0],
  ["M9", 240.5, 89.0], ["M9", 240.5, 95.0], ["M9", 240.5, 101.0], ["M9", 243.5, 89.0], ["M9", 243.5, 95.0], ["M9", 243.5, 101.0],
  ["M9", 246.5, 89.0], ["M9", 246.5, 95.0], ["M9", 246.5, 101.0], ["M9", 249.5, 89.0], ["M9", 249.5, 95.0], ["M9", 249.5, 101.0],
  ["M9", 240.5, 139.0], ["M9", 240.5, 145.0], ["M9", 240.5, 151.0], ["M9", 243.5, 139.0], ["M9", 243.5, 145.0], ["M9", 243.5, 151.0],
  ["M9", 246.5, 139.0], ["M9", 246.5, 145.0], ["M9", 246.5, 151.0], ["M9", 249.5, 139.0], ["M9", 249.5, 145.0], ["M9", 249.5, 151.0],
  ["M9", 240.5, 189.0], ["M9", 240.5, 195.0], ["M9", 240.5, 201.0], ["M9", 243.5, 189.0], ["M9", 243.5, 195.0], ["M9", 243.5, 201.0],
  ["M9", 246.5, 189.0], ["M9", 246.5, 195.0], ["M9", 246.5, 201.0], ["M9", 249.5, 189.0], ["M9", 249.5, 195.0], ["M9", 249.5, 201.0],
  ["M9", 290.5, 39.0], ["M9", 290.5, 45.0], ["M9", 290.5, 51.0], ["M9", 293.5, 39.0], ["M9", 293.5, 45.0], ["M9", 293.5, 51.0],
  ["M9", 296.5, 39.0], ["M9", 296.5, 45.0], ["M9", 296.5, 51.0], ["M9", 299.5, 39.0], ["M9", 299.5, 45.0], ["M9", 299.5, 51.0],
  ["M9", 290.5, 89.0], ["M9", 290.5, 95.0], ["M9", 290.5, 101.0], ["M9", 293.5, 89.0], ["M9", 293.5, 95.0], ["M9", 293.5, 101.0],
  ["M9", 296.5, 89.0], ["M9", 296.5, 95.0], ["M9", 296.5, 101.0], ["M9", 299.5, 89.0], ["M9", 299.5, 95.0], ["M9", 299.5, 101.0],
  ["M9", 290.5, 139.0], ["M9", 290.5, 145.0], ["M9", 290.5, 151.0], ["M9", 293.5, 139.0], ["M9", 293.5, 145.0], ["M9", 293.5, 151.0],
  ["M9", 296.5, 139.0], ["M9", 296.5, 145.0], ["M9", 296.5, 151.0], ["M9", 299.5, 139.0], ["M9", 299.5, 145.0], ["M9", 299.5, 151.0],
  ["M9", 290.5, 189.0], ["M9", 290.5, 195.0], ["M9", 290.5, 201.0], ["M9", 293.5, 189.0], ["M9", 293.5, 195.0], ["M9", 293.5, 201.0],
  ["M9", 296.5, 189.0], ["M9", 296.5, 195.0], ["M9", 296.5, 201.0], ["M9", 299.5, 189.0], ["M9", 299.5, 195.0], ["M9", 299.5, 201.0],
  ["M9", 340.5, 39.0], ["M9", 340.5, 45.0], ["M9", 340.5, 51.0], ["M9", 343.5, 39.0], ["M9", 343.5, 45.0], ["M9", 343.5, 51.0],
  ["M9", 346.5, 39.0], ["M9", 346.5, 45.0], ["M9", 346.5, 51.0], ["M9", 349.5, 39.0], ["M9", 349.5, 45.0], ["M9", 349.5, 51.0],
  ["M9", 340.5, 89.0], ["M9", 340.5, 95.0], ["M9", 340.5, 101.0], ["M9", 343.5, 89.0], ["M9", 343.5, 95.0], ["M9", 343.5, 101.0],
  ["M9", 346.5, 89.0], ["M9", 346.5, 95.0], ["M9", 346.5, 101.0], ["M9", 349.5, 89.0], ["M9", 349.5, 95.0], ["M9", 349.5, 101.0],
  ["M9", 340.5, 139.0], ["M9", 340.5, 145.0], ["M9", 340.5, 151.0], ["M9", 343.5, 139.0], ["M9", 343.5, 145.0], ["M9", 343.5, 151.0],
  ["M9", 346.5, 139.0], ["M9", 346.5, 145.0], ["M9", 346.5, 151.0], ["M9", 349.5, 139.0], ["M9", 349.5, 145.0], ["M9", 349.5, 151.0],
  ["M9", 340.5, 189.0], ["M9", 340.5, 195.0], ["M9", 340.5, 201.0], ["M9", 343.5, 189.0], ["M9", 343.5, 195.0], ["M9", 343.5, 201.0],
  ["M9", 346.5, 189.0], ["M9", 346.5, 195.0], ["M9", 346.5, 201.0], ["M9", 349.5, 189.0], ["M9", 349.5, 195.0], ["M9", 349.5, 201.0],
  ["M9", 390.5, 39.0], ["M9", 390.5, 45.0], ["M9", 390.5, 51.0], ["M9", 393.5, 39.0], ["M9", 393.5, 45.0], ["M9", 393.5, 51.0],
  ["M9", 396.5, 39.0], ["M9", 396.5, 45.0], ["M9", 396.5, 51.0], ["M9", 399.5, 39.0], ["M9", 399.5, 45.0], ["M9", 399.5, 51.0],
  ["M9", 390.5, 89.0], ["M9", 390.5, 95.0], ["M9", 390.5, 101.0], ["M9", 393.5, 89.0], ["M9", 393.5, 95.0], ["M9", 393.5, 101.0],
  ["M9", 396.5, 89.0], ["M9", 396.5, 95.0], ["M9", 396.5, 101.0], ["M9", 399.5, 89.0], ["M9", 399.5, 95.0], ["M9", 399.5, 101.0],
  ["M9", 390.5, 139.0], ["M9", 390.5, 145.0], ["M9", 390.5, 151.0], ["M9", 393.5, 139.0], ["M9", 393.5, 145.0], ["M9", 393.5, 151.0],
  ["M9", 396.5, 139.0], ["M9", 396.5, 145.0], ["M9", 396.5, 151.0], ["M9", 399.5, 139.0], ["M9", 399.5, 145.0], ["M9", 399.5, 151.0],
  ["M9", 390.5, 189.0], ["M9", 390.5, 195.0], ["M9", 390.5, 201.0], ["M9", 393.5, 189.0], ["M9", 393.5, 195.0], ["M9", 393.5, 201.0],
  ["M9", 396.5, 189.0], ["M9", 396.5, 195.0], ["M9", 396.5, 201.0], ["M9", 399.5, 189.0], ["M9", 399.5, 195.0], ["M9", 399.5, 201.0],
  ["M9", 440.5, 39.0], ["M9", 440.5, 45.0], ["M9", 440.5, 51.0], ["M9", 443.5, 39.0], ["M9", 443.5, 45.0], ["M9", 443.5, 51.0],
  ["M9", 446.5, 39.0], ["M9", 446.5, 45.0], ["M9", 446.5, 51.0], ["M9", 449.5, 39.0], ["M9", 449.5, 45.0], ["M9", 449.5, 51.0],
  ["M9", 440.5, 89.0], ["M9", 440.5, 95.0], ["M9", 440.5, 101.0], ["M9", 443.5, 89.0], ["M9", 443.5, 95.0], ["M9", 443.5, 101.0],
  ["M9", 446.5, 89.0], ["M9", 446.5, 95.0], ["M9", 446.5, 101.0], ["M9", 449.5, 89.0], ["M9", 449.5, 95.0], ["M9", 449.5, 101.0],
  ["M9", 440.5, 139.0], ["M9", 440.5, 145.0], ["M9", 440.5, 151.0], ["M9", 443.5, 139.0], ["M9", 443.5, 145.0], ["M9", 443.5, 151.0],
  ["M9", 446.5, 139.0], ["M9", 446.5, 145.0], ["M9", 446.5, 151.0], ["M9", 449.5, 139.0], ["M9", 449.5, 145.0], ["M9", 449.5, 151.0],
  ["M9", 440.5, 189.0], ["M9", 440.5, 195.0], ["M9", 440.5, 201.0], ["M9", 443.5, 189.0], ["M9", 443.5, 195.0], ["M9", 443.5, 201.0],
  ["M9", 446.5, 189.0], ["M9", 446.5, 195.0], ["M9", 446.5, 201.0], ["M9", 449.5, 189.0], ["M9", 449.5, 195.0], ["M9", 449.5, 201.0],
  ["M9", 490.5, 39.0], ["M9", 490.5, 45.0], ["M9", 490.5, 51.0], ["M9", 493.5, 39.0], ["M9", 493.5, 45.0], ["M9", 493.5, 51.0],
  ["M9", 496.5, 39.0], ["M9", 496.5, 45.0], ["M9", 496.5, 51.0], ["M9", 499.5, 39.0], ["M9", 499.5, 45.0], ["M9", 499.5, 51.0],
  ["M9", 490.5, 89.0], ["M9", 490.5, 95.0], ["M9", 490.5, 101.0], ["M9", 493.5, 89.0], ["M9", 493.5, 95.0], ["M9", 493.5, 101.0],
  ["M9", 496.5, 89.0], ["M9", 496.5, 95.0], ["M9", 496.5, 101.0], ["M9", 499.5, 89.0], ["M9", 499.5, 95.0], ["M9", 499.5, 101.0],
  ["M9", 490.5, 139.0], ["M9", 490.5, 145.0], ["M9", 490.5, 151.0], ["M9", 493.5, 139.0], ["M9", 493.5, 145.0], ["M9", 493.5, 151.0],
  ["M9", 496.5, 139.0], ["M9", 496.5, 145.0], ["M9", 496.5, 151.0], ["M9", 499.5, 139.0], ["M9", 499.5, 145.0], ["M9", 499.5, 151.0],
  ["M9", 490.5, 189.0], ["M9", 490.5, 195.0], ["M9", 490.5, 201.0], ["M9", 493.5, 189.0], ["M9", 493.5, 195.0], ["M9", 493.5, 201.0],
  ["M9", 496.5, 189.0], ["M9", 496.5, 195.0], ["M9", 496.5, 201.0], ["M9", 499.5, 189.0], ["M9", 499.5, 195.0], ["M9", 499.5, 201.0],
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

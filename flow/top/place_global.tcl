source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/top/passthrough.tcl
load_stage pdn
read_constraints

# the partitions drive scan_out[15:0] low until their chains are stitched, so their
# abstracts give these ports no arc yet. the reset pins are asynchronous and bounded
# by set_max_delay instead of an input delay.
check_before_placement [list {^scan_out\[([0-9]|1[0-5])\]$} {^rst_n$} {^lite_rst_n$}]

route_crossing_high
global_placement -timing_driven -density $::env(PLACE_DENSITY)

global_connect
report_placed_timing place_global
save_stage place_global

source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/top/passthrough.tcl
source flow/top/scan_chains.tcl
source flow/top/ports.tcl
load_stage pdn
read_constraints

# the partitions drive scan_out[15:0] low until their chains are stitched, so their
# abstracts give these ports no arc yet. the reset pins are asynchronous and bounded
# by set_max_delay instead of an input delay.
check_before_placement [list {^scan_out\[([0-9]|1[0-5])\]$} {^rst_n$} {^lite_rst_n$}]

free_scan_inputs

# two repeaters a bit across the spine, a third of the crossing apart
# a BUFx4 meets the slew limit, with a fifth in hand, over about 250 um of M6, but the
# first segment is driven by the stage's own small cell, so the crossing from x = 94.5
# to 436.5 um is cut into three segments of 114 um
plan_crossing_repeaters {208.5 322.5} 4.0 BUFx4_ASAP7_75t_R
route_crossing_high
global_placement -timing_driven -density $::env(PLACE_DENSITY)
release_crossing_repeaters

# chains stitched on the placed flops, one clock each
set chains {
  {clk scan_in[16] scan_out[16]}
  {clk scan_in[17] scan_out[17]}
  {lite_clk scan_in[18] scan_out[18]}
  {pt_clk scan_in[19] scan_out[19]}
  {pt_clk scan_in[20] scan_out[20]}
}
file mkdir $::env(LAYOUT_OUT)/place_global
stitch_scan_chains $chains $::env(LAYOUT_OUT)/place_global/scan_chains.tsv
build_scan_enable_tree 20.0 12
build_scan_mode_tree 60.0 4

# port buffers, once the chains have taken their scan_in ports
# they are kept from the repairs, which took out those of the resets and of three
# scan inputs as buffers that gain no time
buffer_bare_ports {clk lite_clk pt_clk} BUFx4_ASAP7_75t_R
set_dont_touch [get_cells port_buffer_*]

global_connect
report_placed_timing place_global
save_stage place_global

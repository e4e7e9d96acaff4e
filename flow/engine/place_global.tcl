source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/scan_plan.tcl
source flow/common/scan_stitch.tcl
load_stage pdn
read_constraints

check_before_placement

free_scan_inputs
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# chains stitched on the placed flops, all on clk
set chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
}
file mkdir $::env(LAYOUT_OUT)/place_global
stitch_scan_chains $chains $::env(LAYOUT_OUT)/place_global/scan_chains.tsv
build_scan_enable_tree 6.0 24 12 BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R

global_connect
report_placed_timing place_global
save_stage place_global

set corners {slow fast}
source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage place_detail
read_constraints

# tree cells
# whole-drive RVT buffers from the restricted list, the root strong enough for the
# run along the south edge to the middle of the band
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list $tree_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect

set folder $::env(LAYOUT_OUT)/clock_tree
file mkdir $folder
report_cts -out_file $folder/tree.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
save_stage clock_tree

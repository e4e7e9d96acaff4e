source flow/top/corners.tcl
source flow/common/stage.tcl
load_stage route_global
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set folder $::env(LAYOUT_OUT)/route_detail
file mkdir $folder
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

# antennas on the real wires
check_antennas -report_file $folder/antenna.rpt

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage route_detail

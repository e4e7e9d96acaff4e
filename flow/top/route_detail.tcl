source flow/top/corners.tcl
source flow/common/stage.tcl
load_stage route_global
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set folder $::env(LAYOUT_OUT)/route_detail
file mkdir $folder
# the markers of every iteration are kept, so that a route that does not converge
# shows where it stalls, and a route is stopped after 50 minutes
file delete {*}[glob -nocomplain $folder/drc*.rpt]
detailed_route -output_drc $folder/drc.rpt -drc_report_iter_step 1 -droute_time_limit 3000 \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set channel [open $folder/drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
set channel [open $folder/violations.rpt w]
puts $channel "violations left after detailed routing: $markers"
close $channel

# antennas on the real wires
check_antennas -report_file $folder/antenna.rpt

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage route_detail

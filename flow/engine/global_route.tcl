set corners {slow fast}
source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage timing_repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set folder $::env(LAYOUT_OUT)/global_route
file mkdir $folder
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -congestion_report_file $folder/congestion.rpt -verbose

# repair on the routes' own layers and lengths, then the routes of what it changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $folder/congestion_incremental.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $folder/setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $folder/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_guides $folder/rpe_engine.guide
save_stage global_route

set corners {slow fast}
source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage clock_tree

# the constraints again, now that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup is judged at the slow corner and hold at the fast one, both loaded
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

set folder $::env(LAYOUT_OUT)/timing_repair
file mkdir $folder
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $folder/setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $folder/hold_fast.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage timing_repair

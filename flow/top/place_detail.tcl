source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/scan_plan.tcl
load_stage place_global
read_constraints

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
report_placed_timing place_detail
write_scan_plan {clk scan_in[16] clk scan_in[17] lite_clk scan_in[18] pt_clk scan_in[19] pt_clk scan_in[20]} $::env(LAYOUT_OUT)/place_detail/scan_chains.tsv
save_stage place_detail

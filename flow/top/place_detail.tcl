source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/scan_plan.tcl
source flow/top/passthrough.tcl
load_stage place_global
read_constraints
route_crossing_high

estimate_parasitics -placement
repair_design
hold_passthrough_stages

detailed_placement
optimize_mirroring

# repair on a trial global route
# the router takes the crossing's layer range as a preference and leaves it where the
# strips beside the header tables run out of M6, so the repeaters are sized on the
# routes' own layers and lengths rather than on the placement estimate.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
hold_passthrough_stages
detailed_placement
check_placement -verbose

# a fresh route of the repaired placement, as the congestion view will see it
global_route -allow_congestion

global_connect
report_placed_timing place_detail
report_routed_estimate place_detail
write_scan_plan {clk scan_in[16] clk scan_in[17] lite_clk scan_in[18] pt_clk scan_in[19] pt_clk scan_in[20]} $::env(LAYOUT_OUT)/place_detail/scan_chains.tsv
save_stage place_detail

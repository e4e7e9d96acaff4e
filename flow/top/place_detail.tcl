source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/top/passthrough.tcl
source flow/top/ports.tcl
load_stage place_global
read_constraints
route_crossing_high

estimate_parasitics -placement
repair_design

# scan_en tree
# both modes hold scan_en constant, and the repair leaves a constant net as it is, so
# the case is lifted for a repair of its own
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_constraints
hold_passthrough_stages

detailed_placement
optimize_mirroring

# repair on a trial global route
# the router takes the crossing's layer range as a preference and leaves it where M6
# runs out, so the repeaters are sized on the routes' own layers and lengths rather
# than on the placement estimate.

# every route keeps a quarter of each layer's capacity in hand. a route that used
# every track of M6 in the strips beside the header tables did not close in detailed
# routing.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
# the crossing's planned repeaters are only sized. given a free hand, the setup repairs
# swapped them for pairs of small inverters, which left the crossing's worst bits at
# 230 to 280 ps of slew
repair_timing -setup -skip_buffer_removal
hold_passthrough_stages
detailed_placement
check_placement -verbose

# a fresh route of the repaired placement, as the congestion view will see it
global_route -allow_congestion

global_connect
check_port_buffers {clk lite_clk pt_clk} $::env(LAYOUT_OUT)/place_detail/ports.rpt
report_placed_timing place_detail
report_routed_estimate place_detail
file copy -force $::env(LAYOUT_OUT)/place_global/scan_chains.tsv $::env(LAYOUT_OUT)/place_detail/scan_chains.tsv
save_stage place_detail

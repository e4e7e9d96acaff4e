source flow/top/corners.tcl
source flow/common/stage.tcl
source flow/top/passthrough.tcl
source flow/top/overflow.tcl
source flow/top/clock.tcl
source flow/top/ports.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
route_crossing_high

# route, repair on the routes' own layers and lengths, and route again
# capacity is kept in hand as in the placement stage
set folder $::env(LAYOUT_OUT)/route_global
file mkdir $folder
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $folder/overflow_first.rpt
estimate_parasitics -global_routing

# partitions and the configuration crossing aimed again on the routes
set engines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rpe_engine"} {
    lappend engines $inst
  }
}
set branch_sources [lmap inst $engines {string cat [$inst getName] _clock_source}]
set insertion [partition_register_insertion $::env(ENGINE_TIMING)/rpe_engine_slow_clock.txt]
set match_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
delay_registers_to_partitions $engines $insertion $match_cells $branch_sources -global_routing route_tree
set target [expr {[register_arrival clk] - $insertion}]
foreach inst $engines {
  set name [$inst getName]
  set driver [[ord::get_db_block] findInst ${name}_clock_driver]
  set gap [match_branch $name/clk clk $target [$driver findITerm A] $match_cells ${name}_clock_route_delay -global_routing]
  puts [format "clock: $name/clk %.1f ps from its aim on the route" $gap]
}
set crossing [lsort -unique [concat [crossing_clock_pins clk lite_clk] [crossing_clock_pins lite_clk clk]]]
match_crossing $crossing $match_cells -global_routing route_crossing

repair_timing -setup -skip_buffer_removal

# a port whose buffer the setup repair traded for a pair of inverters gets a buffer
# again, since every port must meet one. at 1.111 ns the repair did so at pt_in[218].
buffer_bare_ports {clk lite_clk pt_clk} BUFx4_ASAP7_75t_R port_repair

# slew and load on the routes
# the router leaves some of the crossing's nets below their layer range, and in R10
# four of them, 100 to 163 um long behind small drivers, reached 320 to 341 ps once
# extracted, so a fifth of each slew limit is kept in hand. hold read up to 7 ps worse
# extracted than on the route, so 10 ps are kept in hand.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 10
hold_passthrough_stages
detailed_placement
check_placement -verbose
global_connect

# slew, load and hold again on a route of the repaired placement, since the hold
# buffers and the route after them move wires
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 10
hold_passthrough_stages
detailed_placement
check_placement -verbose
global_connect

# the last route must leave no edge short of its tracks
file delete $folder/overflow.rpt
global_route -allow_congestion -congestion_report_file $folder/overflow.rpt
lassign [count_overflow $folder/overflow.rpt] over short
set channel [open $folder/overflow_summary.rpt w]
puts $channel "gcell edges over three quarters of their tracks: $over"
puts $channel "gcell edges short of their tracks: $short"
close $channel
if {$short > 0} {
  error "global route: $short gcell edges are short of tracks, see $folder/overflow.rpt"
}

# antenna rules
# the ASAP7 technology LEF states none, so this finds and repairs nothing there
repair_antennas
check_antennas -report_file $folder/antenna.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $folder/timing.rpt
report_tns >> $folder/timing.rpt
report_worst_slack -min >> $folder/timing.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $folder/timing.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $folder/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $folder/timing.rpt
report_design_area
save_stage route_global

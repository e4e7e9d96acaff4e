source flow/top/corners.tcl
source flow/common/stage.tcl
source flow/top/passthrough.tcl
source flow/top/clock.tcl
load_stage route_detail
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set folder $::env(LAYOUT_OUT)/eco
file mkdir $folder

# extracted parasitics of the routed wires, at both corners
# the routes' estimate read hold at the ports up to 7 ps better than extraction did, so
# the last misses are found and mended on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/rpe_top_before.spef
read_spef -corner slow $folder/rpe_top_before.spef
read_spef -corner fast $folder/rpe_top_before.spef

proc report_eco {path} {
  report_worst_slack -max > $path
  report_worst_slack -min >> $path
  report_tns >> $path
  report_checks -path_delay min -scene fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap} -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
report_eco $folder/before.rpt

# clocks trimmed on the extracted wires
# the trees were aimed on estimates, and the registers' tree came out 27 ps faster
# extracted than on the route. the delay cells of each partition's branch and of
# lite_clk's root are resized until each partition's registers meet the top's, and
# lite_clk meets clk at the crossing, within a few ps.
set insertion [partition_register_insertion $::env(ENGINE_TIMING)/rpe_engine_slow_clock.txt]
set register_mean [register_arrival clk]
set delay_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set channel [open $folder/clocks.rpt w]
foreach engine {u_engine_0 u_engine_1 u_engine_2 u_engine_3} {
  set gap_script [list expr "\[rising_arrival \[get_pins $engine/clk\] clk\] + $insertion - $register_mean"]
  set before [uplevel #0 $gap_script]
  set after [trim_by_sizing [branch_cells $engine] $delay_cells $gap_script]
  puts $channel [format "%s registers late by %.1f ps, then %.1f ps" $engine $before $after]
}
set crossing [lsort -unique [concat [crossing_clock_pins clk lite_clk] [crossing_clock_pins lite_clk clk]]]
# lite_clk is trimmed at SS and FF together, so that the larger of the two gaps is least,
# since a trim at SS alone left the two 10.6 ps apart at FF in the release run
set gap_script {apply {{} {
  lassign [crossing_arrivals $::crossing slow] clk lite
  set slow [expr {$lite - $clk}]
  lassign [crossing_arrivals $::crossing fast] clk lite
  set fast [expr {$lite - $clk}]
  expr {abs($slow) > abs($fast) ? $slow : $fast}
}}}
set before [uplevel #0 $gap_script]
set after [trim_by_sizing [root_delay_cells lite_clk] $delay_cells $gap_script]
puts $channel [format "crossing: lite_clk after clk by %.1f ps, then %.1f ps, the larger of SS and FF" $before $after]
close $channel

# the places of every cell before the edits
set places {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# hold at the fast corner in both modes, with the margin that the flat timing of
# both levels needs on the paths into the partitions
repair_timing -hold -hold_margin 6
set mission $::env(LAYOUT_SDC)
set ::env(LAYOUT_SDC) $::env(LAYOUT_SHIFT_SDC)
read_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 6
set ::env(LAYOUT_SDC) $mission
read_constraints
set_propagated_clock [all_clocks]

# slew on the nets that scan_mode and scan_en hold constant
# the repairs leave a net under case analysis alone. in the release run a setup repair
# had put a small inverter behind the core reset's mode inverter, ahead of twelve
# clock gates' test enables, and its net reached 0.56 ns of slew at SS.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
set_propagated_clock [all_clocks]

hold_passthrough_stages
detailed_placement
check_placement -verbose

# wires of every net on a new or moved cell are routed again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $folder/drc.rpt -droute_time_limit 1800 \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set channel [open $folder/drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
set channel [open $folder/violations.rpt w]
puts $channel "violations left after the ECO's detailed routing: $markers"
close $channel

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
save_stage eco

source flow/top/corners.tcl
source flow/common/stage.tcl
source flow/top/passthrough.tcl
source flow/top/clock.tcl
load_stage place_detail
read_constraints
route_crossing_high

# tree cells from the restricted list, in LVT to keep the insertion delay short
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set_wire_rc -clock -layer M5

# header tables and partitions off the tree while it is built
# the builder puts macros on a tree of their own and clocks them well ahead of the
# registers. each table is joined to the leaf net of its nearest register instead,
# and each partition gets a branch of its own from the clk port, delayed so that
# the partition's registers are clocked with the top's.
set block [ord::get_db_block]
set tables {}
set engines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    lappend tables [list $pin [[$pin getNet] getName]]
    $pin disconnect
  } elseif {$master eq "rpe_engine"} {
    lappend engines $inst
  }
}
foreach inst $engines {
  set name [$inst getName]
  set pin [$inst findITerm clk]
  $pin disconnect
  set branch [odb::dbNet_create $block "${name}_clock"]
  $branch setSigType CLOCK
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "${name}_clock_driver"]
  $pin connect $branch
  [$driver findITerm Y] connect $branch
  lassign [$pin getAvgXY] found x y
  $driver setLocation $x [expr {[$inst getOrient] eq "MX" ? $y + [ord::microns_to_dbu 1.0] : $y - [ord::microns_to_dbu 1.5]}]
  $driver setPlacementStatus PLACED

  # a source buffer at the port keeps the four long branch wires off each other, and a
  # repeater where the branch leaves the centre channel for the spine keeps the edge at
  # the driver within the slew limit
  lassign [$driver getLocation] driver_x driver_y
  set far [odb::dbNet_create $block "${name}_clock_far"]
  $far setSigType CLOCK
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "${name}_clock_repeater"]
  [$repeater findITerm Y] connect $far
  [$driver findITerm A] connect $far
  set trunk [odb::dbNet_create $block "${name}_clock_trunk"]
  $trunk setSigType CLOCK
  set source [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "${name}_clock_source"]
  [$source findITerm Y] connect $trunk
  [$repeater findITerm A] connect $trunk
  lassign [[$block findBTerm clk] getFirstPinLocation] found x y
  $source setLocation $x [expr {$y + [ord::microns_to_dbu 3.0]}]
  $source setPlacementStatus PLACED
  $repeater setLocation $x $driver_y
  $repeater setPlacementStatus PLACED
}

# clk, lite_clk and pt_clk trees
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -repair_clock_nets

foreach entry $tables {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set distance 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getName] eq $root} {
      continue
    }
    lassign [$clock_pin getAvgXY] found px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest ne "" && $d >= $distance} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set nearest $net
      set leaf [$driver getInst]
      set distance $d
    }
  }
  if {$nearest eq ""} {
    error "clock: no buffered register leaf for [[$pin getInst] getName]"
  }

  # a leaf buffer of its own, beside the leaf that drives that register
  # joined straight to the leaf net, a table's pin and wire slowed the edge at that
  # leaf's registers to 72 ps at TT, against the 60 ps limit
  set table [$pin getInst]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "[$table getName]_clock_leaf"]
  set branch [odb::dbNet_create $block "[$table getName]_clock"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: [$table getName] has a leaf buffer [[$leaf getMaster] getName] beside the leaf of [$nearest getName], %.1f um away" [ord::dbu_to_microns $distance]]
}

set clock_root [[$block findBTerm clk] getNet]
set branch_sources {}
foreach inst $engines {
  [[$block findInst "[$inst getName]_clock_source"] findITerm A] connect $clock_root
  lappend branch_sources "[$inst getName]_clock_source"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition branches
# the branch drivers give the partition's clock pin edges of about 40 ps. the aim is
# the mean of the partition's registers, not the model's clock tree path, which is
# its latest sink's.
set insertion [partition_register_insertion $::env(ENGINE_TIMING)/rpe_engine_slow_clock.txt]

# the registers' tree is delayed at its root until the partitions' own tree can
# follow it, since a branch cannot arrive earlier than its wire from the port allows
set match_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set earliest 0.0
foreach inst $engines {
  set earliest [expr {max($earliest, [rising_arrival [get_pins [$inst getName]/clk] clk])}]
}
for {set index 0} {$index < 16} {incr index} {
  set register_mean [register_arrival clk]
  if {$register_mean - $insertion >= $earliest - 5.0} {
    break
  }
  delay_clock_root clk BUFx12f_ASAP7_75t_L tree_$index $branch_sources
  estimate_parasitics -placement
}
set register_mean [register_arrival clk]
set target [expr {$register_mean - $insertion}]
puts [format "clock: clk registers at %.1f ps, partition insertion delay %.1f ps, partition pins aimed at %.1f ps, earliest branch %.1f ps" $register_mean $insertion $target $earliest]
foreach inst $engines {
  set name [$inst getName]
  set driver [$block findInst ${name}_clock_driver]
  set gap [match_branch $name/clk clk $target [$driver findITerm A] $match_cells ${name}_clock_delay]
  puts [format "clock: $name/clk %.1f ps from its aim" $gap]
}

# lite_clk matched to clk at the configuration crossing
set crossing [lsort -unique [concat [crossing_clock_pins clk lite_clk] [crossing_clock_pins lite_clk clk]]]
puts "clock: [llength $crossing] register clock pins at the clk and lite_clk crossing"
match_crossing $crossing $match_cells -placement crossing

# constraints again on the built tree, so that port budgets count from it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
route_crossing_high
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 -digits 1 > $::env(LAYOUT_OUT)/cts_hold_before.rpt
repair_design
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 5

# hold in shift, where each flop's SI is timed from the previous flop of its chain
set mission $::env(LAYOUT_SDC)
set ::env(LAYOUT_SDC) $::env(LAYOUT_SHIFT_SDC)
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
set ::env(LAYOUT_SDC) $mission
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
hold_passthrough_stages
detailed_placement
check_placement -verbose
global_connect

set folder $::env(LAYOUT_OUT)/cts
file mkdir $folder
estimate_parasitics -placement
report_clock_latency > $folder/clocks.rpt
report_clock_skew >> $folder/clocks.rpt
lassign [crossing_arrivals $crossing] clk_arrival lite_arrival
set channel [open $folder/clocks.rpt a]
puts $channel [format "crossing registers: clk %.1f ps, lite_clk %.1f ps, apart %.1f ps" $clk_arrival $lite_arrival [expr {$clk_arrival - $lite_arrival}]]
close $channel
report_worst_slack -max > $folder/timing.rpt
report_tns >> $folder/timing.rpt
report_worst_slack -min >> $folder/timing.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $folder/timing.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $folder/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $folder/timing.rpt
report_design_area
save_stage cts

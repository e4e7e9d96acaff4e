source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/top/passthrough.tcl
load_stage place_detail
read_constraints
set crossing [route_crossing_high]

# a trial global route for the congestion view, saved nowhere as a stage
# the router writes the report only when edges overflow
set folder $::env(LAYOUT_OUT)/congestion
file mkdir $folder
file delete $folder/overflow.rpt
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $folder/overflow.rpt
if {![file exists $folder/overflow.rpt]} {
  set channel [open $folder/overflow.rpt w]
  puts $channel "no overflowing gcell edges"
  close $channel
}

# layers the crossing nets took
# only guides longer than 2 um count, which leaves out the stacks down to the pins
set block [ord::get_db_block]
set lengths {}
set low_nets 0
foreach net $crossing {
  set low 0
  foreach guide [[$block findNet [get_full_name $net]] getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    if {$length > [ord::microns_to_dbu 2.0]} {
      set layer [[$guide getLayer] getName]
      dict incr lengths $layer $length
      if {$layer ni {M6 M7}} {
        incr low $length
      }
    }
  }
  if {$low > [ord::microns_to_dbu 20.0]} {
    incr low_nets
  }
}
set channel [open $folder/crossing_layers.rpt w]
puts $channel "[llength $crossing] crossing nets, $low_nets with more than 20 um below M6"
puts $channel "layer\tguide length (um)"
foreach layer [lsort [dict keys $lengths]] {
  puts $channel [format "%s\t%.0f" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
}
close $channel

# timing on the routes' own layers and lengths
estimate_parasitics -global_routing
report_worst_slack -max > $folder/timing.rpt
report_tns >> $folder/timing.rpt
foreach group {clk pt_clk lite_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $folder/timing.rpt
}

# spine between the partitions, with 10 um of them on each side, for the picture
set bottom 0
set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rpe_engine"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set bottom [expr {max($bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set top [expr {min($top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set channel [open $folder/spine_area.txt w]
puts $channel [format "0 %.3f %.3f %.3f" [expr {$bottom - 10.0}] [ord::dbu_to_microns [[$block getDieArea] xMax]] [expr {$top + 10.0}]]
close $channel

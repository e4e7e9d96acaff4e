source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage place_detail

# a trial global route for the congestion view, saved nowhere as a stage
set folder $::env(LAYOUT_OUT)/congestion
file mkdir $folder
global_route -allow_congestion -congestion_report_file $folder/overflow.rpt

# spine between the partitions, with 10 um of them on each side, for the picture
set block [ord::get_db_block]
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

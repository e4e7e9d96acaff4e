set corners {slow fast}
source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage detailed_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set folder $::env(LAYOUT_OUT)/route_repair
file mkdir $folder

# nets at the markers that the router left
detailed_route -check_only -output_drc $folder/violations_before.rpt
set channel [open $folder/violations_before.rpt]
set markers [read $channel]
close $channel
set names [lsort -unique [regexp -all -inline {net:[^\s]+} $markers]]
set nets {}
foreach name $names {
  set net [[ord::get_db_block] findNet [string range $name 4 end]]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend nets $net
  }
}
puts "route repair: [llength [regexp -all -inline {violation type} $markers]] markers on [llength $nets] signal nets"

# the nets at the markers are routed anew from their guides, and the router may move
# their neighbours
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $folder/violations.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 \
    -droute_time_limit 1200
}

detailed_route -check_only -output_drc $folder/violations_after.rpt
set channel [open $folder/violations_after.rpt]
set left [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "route repair: $left markers left"
save_stage route_repair

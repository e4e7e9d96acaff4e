# port cones of the two stages
# the output inverters and port buffers of the second stage belong in its region. left
# outside, the placer parks them west of it, and every bit then crosses the region's
# edge three times.
proc hold_passthrough_stages {} {
  set block [ord::get_db_block]
  set stages [list passthrough_west [get_fanout -from [get_ports pt_in*] -only_cells] \
                   passthrough_east [get_fanin -to [get_ports pt_out*] -only_cells]]
  foreach {name cells} $stages {
    set region [$block findRegion $name]
    set added 0
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr added
      }
    }
    puts "passthrough: $added cells added to $name"
  }
}

# crossing nets on the upper layers
# the wires from the first stage to the second run about 413 um in one pt_clk cycle.
# the range puts the placement estimate and the repairs on M6 and M7, but the router
# takes it only as a preference, so the placement stage repairs them again on a route.
proc route_crossing_high {} {
  set first_stage [get_fanout -from [get_ports pt_in*] -endpoints_only -only_cells]
  set drivers $first_stage
  foreach cell [get_fanout -from [get_pins -of_objects $first_stage -filter "direction == output"] -only_cells] {
    if {![get_property $cell is_sequential]} {
      lappend drivers $cell
    }
  }
  set nets [get_nets -of_objects [get_pins -of_objects $drivers -filter "direction == output"]]
  {*}$::env(LAYOUT_NET_LAYERS) M6-M7 $nets
  puts "passthrough: [llength $nets] crossing nets on M6-M7"
  return $nets
}

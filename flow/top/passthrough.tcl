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

# the crossing's long nets, each from the west stage to a second-stage flop's D pin
proc crossing_loads {} {
  set loads {}
  foreach cell [get_fanin -to [get_ports pt_out*] -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set pin [$inst findITerm D]
    if {$pin eq "NULL"} {
      error "passthrough: [$inst getName] has no D pin"
    }
    lappend loads $pin
  }
  if {[llength $loads] != 544} {
    error "passthrough: [llength $loads] second-stage flops found, 544 expected"
  }
  return $loads
}

# planned repeaters of the crossing
# each bit gets one repeater in each column, at the height of its pins, which the
# floorplan put at the same height on both edges. they are held in place through
# global placement, whose timing-driven repair otherwise strings its own buffers
# along the crossing first, and the repairs after it only size them. neighbouring bits
# are staggered across a band so that their via stacks do not line up.
proc plan_crossing_repeaters {columns band master} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set step [expr {$band / 4.0}]
  set count 0
  foreach load [crossing_loads] {
    set flop [[$load getInst] getName]
    if {![regexp {pt_out\\?\[([0-9]+)\\?\]} $flop -> bit]} {
      error "passthrough: no bit number in $flop"
    }
    lassign [[$block findBTerm "pt_in\[$bit\]"] getFirstPinLocation] found pin_x y
    set offset [expr {(($bit % 5) - 2) * $step}]
    set previous [$load getNet]
    set index 0
    foreach column $columns {
      set repeater [odb::dbInst_create $block $buffer_master "crossing_repeater_${bit}_$index"]
      set next [odb::dbNet_create $block "crossing_${bit}_$index"]
      [$repeater findITerm A] connect $previous
      [$repeater findITerm Y] connect $next
      $repeater setLocation [ord::microns_to_dbu [expr {$column + $offset}]] $y
      $repeater setPlacementStatus FIRM
      set previous $next
      incr index
    }
    $load disconnect
    $load connect $previous
    incr count
  }
  puts "passthrough: $count bits with [llength $columns] planned repeaters each"
}

proc release_crossing_repeaters {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match crossing_repeater_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# slack and slew at the second-stage flops, as spread over the 544 bits
proc report_crossing {path} {
  set slacks {}
  set slews {}
  set cells {}
  foreach load [crossing_loads] {
    set pin [get_pins [[$load getInst] getName]/D]
    lappend slacks [get_property $pin slack_max]
    lappend slews [get_property $pin slew_max]
    set count 0
    set driver [[$load getNet] getFirstOutput]
    while {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      incr count
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    lappend cells $count
  }
  set channel [open $path w]
  foreach {name values} [list "setup slack (ps)" $slacks "slew at D (ps)" $slews "cells between the stages" $cells] {
    set sorted [lsort -real $values]
    puts $channel [format "%-24s min %8.1f median %8.1f max %8.1f" $name [lindex $sorted 0] \
      [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
  }
  close $channel
}

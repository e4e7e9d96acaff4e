source flow/top/corners.tcl
source flow/common/stage.tcl
source flow/top/passthrough.tcl
read_db $::env(ECO_START)/rpe_top.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set folder $::env(LAYOUT_OUT)/eco
file mkdir $folder
set block [ord::get_db_block]

# the start's extracted parasitics
read_spef -corner slow $::env(ECO_START)/rpe_top_slow.spef
read_spef -corner fast $::env(ECO_START)/rpe_top_fast.spef

proc report_modes {path} {
  set channel [open $path w]
  close $channel
  foreach sdc [list $::env(LAYOUT_SDC) $::env(LAYOUT_SHIFT_SDC)] {
    set mission $::env(LAYOUT_SDC)
    set ::env(LAYOUT_SDC) $sdc
    read_constraints
    set_propagated_clock [all_clocks]
    set ::env(LAYOUT_SDC) $mission
    set channel [open $path a]
    puts $channel "mode [file rootname [file tail $sdc]]"
    close $channel
    report_worst_slack -max -digits 1 >> $path
    report_worst_slack -min -digits 1 >> $path
    report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $path
    report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $path
  }
  read_constraints
  set_propagated_clock [all_clocks]
}
report_modes $folder/before.rpt

# cells and nets of the start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}

proc lookup_net {text} {
  global nets created_flops
  lassign [split $text :] kind name pin
  if {$kind eq "flop"} {
    return [[[dict get $created_flops $name] findITerm $pin] getNet]
  }
  if {![dict exists $nets $name]} {
    error "eco: no net $name"
  }
  return [dict get $nets $name]
}

proc new_net {name} {
  global block nets
  set net [odb::dbNet_create $block $name]
  dict set nets $name $net
  return $net
}

# the touched nets are routed again and are the only ones that repair may change
set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# the new registers share the clock leaf and the scan enable of the enable register
set neighbour [dict get $instances [lindex [dict keys $instances {u_config.enable$*}] 0]]
set clock_net [[$neighbour findITerm CLK] getNet]
set scan_enable_net [[$neighbour findITerm SE] getNet]
touch $clock_net

# edits from the resynthesized netlist
set created_flops {}
set added {}
set channel [open $::env(ECO_EDITS)]
set edits [split [string trim [read $channel]] "\n"]
close $channel
set sweep {}
foreach line $edits {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    flop {
      lassign $fields - name master output
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
      [$inst findITerm QN] connect [new_net $output]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable_net
      touch [[$inst findITerm QN] getNet]
      dict set created_flops $name $inst
      lappend added $inst
    }
    cell {
      lassign $fields - name master output inputs
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      lassign [split $output =] pin net_name
      set net [new_net $net_name]
      [$inst findITerm $pin] connect $net
      touch $net
      foreach input [split $inputs " "] {
        set position [string first = $input]
        set net [lookup_net [string range $input [expr {$position + 1}] end]]
        [$inst findITerm [string range $input 0 [expr {$position - 1}]]] connect $net
        touch $net
      }
      lappend added $inst
    }
    data {
      lassign $fields - name data
      if {[dict exists $created_flops $name]} {
        set inst [dict get $created_flops $name]
      } else {
        set inst [dict get $instances $name]
      }
      set iterm [$inst findITerm D]
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
      }
      set net [lookup_net $data]
      $iterm connect $net
      touch $net
    }
    sweep {
      lappend sweep [dict get $instances [lindex $fields 1]]
    }
    default {
      error "eco: unknown edit '$line'"
    }
  }
}
foreach name [dict keys $created_flops] {
  if {[[[dict get $created_flops $name] findITerm D] getNet] eq "NULL"} {
    error "eco: new register $name has no data input"
  }
}

# cells of the old cones that nothing reads any more
proc unread {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}
set removed {}
set changed 1
while {$changed} {
  set changed 0
  set left {}
  foreach inst $sweep {
    if {[unread $inst]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend inputs $net
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $inputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset touched [$net getName]
          dict unset nets [string map {\\ {}} [$net getName]]
          odb::dbNet_destroy $net
        } else {
          touch $net
        }
      }
      set changed 1
    } else {
      lappend left $inst
    }
  }
  set sweep $left
}

# new cells beside the logic they join, at the mean of their neighbours
proc neighbours_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set centre [neighbours_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# scan: the new flops join the two clk chains, half each, ahead of the chain
# flop nearest to them
set channel [open $::env(ECO_CHAINS)]
set header [gets $channel]
set chains {}
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] chain clock position name scan_out
  dict lappend chains $chain [list $clock $name $scan_out]
}
close $channel
set clk_chains {}
foreach chain [dict keys $chains] {
  if {[lindex [dict get $chains $chain] 0 0] eq "clk"} {
    lappend clk_chains $chain
  }
}
set flops [lsort [dict keys $created_flops]]
set share [expr {int(ceil([llength $flops] / double([llength $clk_chains])))}]
set scan_report [open $folder/scan.rpt w]
foreach chain [lsort -dictionary $clk_chains] {
  set group [lrange $flops 0 [expr {$share - 1}]]
  set flops [lrange $flops $share end]
  if {![llength $group]} {
    continue
  }
  lassign [[dict get $created_flops [lindex $group 0]] getLocation] x y
  set best {}
  set best_distance {}
  set members [dict get $chains $chain]
  for {set index 1} {$index < [llength $members]} {incr index} {
    set inst [dict get $instances [string map {\\ {}} [lindex $members $index 1]]]
    lassign [$inst getLocation] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set next [dict get $instances [string map {\\ {}} [lindex $members $best 1]]]
  set scan_in [$next findITerm SI]
  set net [$scan_in getNet]
  touch $net
  foreach name $group {
    set inst [dict get $created_flops $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $scan_in disconnect
  $scan_in connect $net
  touch $net
  set entries {}
  foreach name $group {
    lappend entries [list clk [string map {[ \\[ ] \\]} $name] [lindex $members 0 2]]
  }
  set members [linsert $members $best {*}$entries]
  dict set chains $chain $members
  puts $scan_report "$chain: [llength $group] flops ahead of [lindex $members [expr {$best + [llength $group]}] 1], now [llength $members] flops"
}
close $scan_report
set channel [open $folder/scan_chains.tsv w]
puts $channel $header
foreach chain [dict keys $chains] {
  set position 0
  foreach member [dict get $chains $chain] {
    lassign $member clock name scan_out
    puts $channel [join [list $chain $clock $position $name $scan_out] "\t"]
    incr position
  }
}
close $channel

# repair of the new paths alone
# every cell and net of the start is held, but the nets that the edits touched, so that
# buffers and sizes change only there
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
set touched_names [dict keys $touched]
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $touched_names] nets touched"

remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
global_route -start_incremental

# both modes, setup then hold with the margin of the start
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 6
set mission $::env(LAYOUT_SDC)
set ::env(LAYOUT_SDC) $::env(LAYOUT_SHIFT_SDC)
read_constraints
set_propagated_clock [all_clocks]
repair_timing -setup
repair_timing -hold -hold_margin 6
set ::env(LAYOUT_SDC) $mission
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# every net on a new, resized or moved cell is routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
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

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
  }
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# the counts of the change
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
set added_total 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added_total
  }
}
set channel [open $folder/cells.rpt w]
puts $channel "cells from the patch [llength $added], of them flops [dict size $created_flops]"
puts $channel "cells added in all, repair buffers included, fill aside $added_total"
puts $channel "start cells removed [llength $removed]"
puts $channel "start cells moved $moved"
foreach name $removed {
  puts $channel "removed\t$name"
}
close $channel
save_stage eco

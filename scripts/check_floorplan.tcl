set level $::env(CHECK_LEVEL)
set skip_liberty 1
source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/scan_plan.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set misses 0

proc figure {name value verdict {target ""}} {
  global misses
  if {$verdict} {
    puts [format "  %-44s %-24s %s" $name $value "ok $target"]
  } else {
    puts [format "  %-44s %-24s %s" $name $value "MISS $target"]
    incr misses
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# pin edge of a macro whose signal pins lie on its master's west edge
proc pin_side {inst} {
  return [dict get {R0 west MX west MY east R180 east R90 south MXR90 south R270 north MYR90 north} [$inst getOrient]]
}

# a memory's fins and gates run one way, so a macro may be mirrored but never turned
set upright_orientations {R0 R180 MX MY}

# targets by level
if {$level eq "rpe_engine"} {
  # the upright flow context and rule table set the outline, so the rows start at the
  # figure that the floorplan chapter derives, well under the 53% target
  set utilization_target 27.4
  set routing_script flow/engine/floorplan.tcl
  set signal_layers M2-M5
  set top_pin_layer 5
  set chains {clk 4}
  set clock_ports {clk clk}
  set clock_groups {{clk}}
  set pin_sides {{.*} south}
} else {
  set utilization_target ""
  set routing_script flow/top/floorplan.tcl
  set signal_layers M2-M7
  set top_pin_layer 7
  set chains {clk 2 lite_clk 1 pt_clk 2}
  set clock_ports {clk clk lite_clk lite_clk pt_clk pt_clk}
  set clock_groups {{clk lite_clk} {pt_clk}}
  set pin_sides {{^s_axis_} north {^pt_in\[} west {^pt_out\[} east {.*} south}
}
puts "floorplan check of $level on $::env(CHECK_DEF)"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$inst isPlaced]} {
    incr placed
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
figure "die (um)" [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]] 1
if {$level eq "rpe_engine"} {
  # a row of ten short macros and seven channels of 9 um, with the two tall macros at
  # its ends, and the tall macros' height and halo in whole rows
  set row_width 0.0
  set tall_height 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set row_width [expr {$row_width + [microns [$master getWidth]]}]
      set tall_height [expr {max($tall_height, [microns [$master getHeight]])}]
    }
  }
  set derived_width [expr {0.054 * ceil(($row_width + 7 * 9.0) / 0.054 - 1e-6)}]
  set derived_height [expr {0.27 * ceil(($tall_height + 1.08) / 0.27 - 1e-6)}]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  figure "outline from the macros (um)" [format "%.3f x %.3f" $derived_width $derived_height] \
    [expr {abs($die_width - $derived_width) < 0.001 && abs($die_height - $derived_height) < 0.001}] "(equal to the die)"
}
if {$level eq "rpe_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  figure "aspect" [format "%.2f" $aspect] [expr {abs($aspect - 2.0) <= 0.2}] "(about 2:1)"
}
if {$utilization_target ne "" && $placed == 0} {
  figure "utilization at start (%)" [format "%.1f" $utilization] [expr {abs($utilization - $utilization_target) <= 2.0}] "($utilization_target +- 2, derived)"
} else {
  figure "utilization (%)" [format "%.1f" $utilization] [expr {$utilization <= 70.0}] "(at most 70 placed)"
}

# macros: legality, halos, pin edges
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults [macro_faults]
figure "macros" [llength $macros] [expr {[llength $faults] == 0}] "(inside, on grid, fixed, apart)"
foreach fault $faults {
  puts "    $fault"
}

set halo [expr {int(1.08 * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [[$macro getBBox] getBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
figure "cells inside a macro halo of 1.08 um" $intruders [expr {$intruders == 0}]

# channels between neighbours in a row: pin edges that meet leave a logic channel of
# 7 um or more, backs abut, and any other gap is a plain channel of 12 um at most
foreach a $macros {
  set box [$a getBBox]
  set nearest ""
  foreach b $macros {
    set other [$b getBBox]
    if {$a eq $b || [$other xMin] < [$box xMax] || [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
      continue
    }
    if {$nearest eq "" || [$other xMin] < [[$nearest getBBox] xMin]} {
      set nearest $b
    }
  }
  if {$nearest eq "" || [[$a getMaster] getName] eq "rpe_engine"} {
    continue
  }
  # wider gaps are logic areas, such as the middle of the spine
  set gap [microns [expr {[[$nearest getBBox] xMin] - [$box xMax]}]]
  if {$gap > 20.0} {
    continue
  }
  set facing [expr {[pin_side $a] eq "east"}]
  set faced [expr {[pin_side $nearest] eq "west"}]
  set name "channel [$a getName] | [$nearest getName]"
  set tall_pin_edge [expr {$level eq "rpe_engine" &&
    (($facing && [[$a getMaster] getName] eq "fakeram_256x128") || ($faced && [[$nearest getMaster] getName] eq "fakeram_256x128"))}]
  if {$facing && $faced} {
    figure $name [format "%.2f um, pins meet" $gap] [expr {$gap >= 7.0 && $gap <= 12.0}] "(7 to 12)"
  } elseif {$tall_pin_edge} {
    figure $name [format "%.2f um, tall pin edge" $gap] [expr {$gap >= 7.0 && $gap <= 12.0}] "(7 to 12)"
  } elseif {!$facing && !$faced} {
    figure $name [format "%.2f um, backs" $gap] [expr {$gap <= 12.0}] "(abut, or plain at most 12)"
  } else {
    figure $name [format "%.2f um, one pin edge" $gap] 0 "(pin edges meet or backs abut)"
  }
}

# spine and centre channel between the partitions
if {$level eq "rpe_top"} {
  set boxes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rpe_engine"} {
      dict set boxes [$inst getName] [$inst getBBox]
    }
  }
  set north_west [dict get $boxes u_engine_0]
  set north_east [dict get $boxes u_engine_1]
  set south_west [dict get $boxes u_engine_2]
  set centre [microns [expr {[$north_east xMin] - [$north_west xMax]}]]
  set spine [microns [expr {[$north_west yMin] - [$south_west yMax]}]]
  figure "centre channel (um)" [format "%.2f" $centre] [expr {$centre >= 20.0 && $centre <= 22.0}] "(20, as its pins need)"
  figure "spine height (um)" [format "%.2f" $spine] [expr {abs($spine - 71.28) < 0.001}] "(71.28, 264 rows)"

  # the partitions 2x2 about the centre channel and the spine
  set engine_master [[[ord::get_db_block] findInst u_engine_0] getMaster]
  set derived_width [expr {2 * [microns [$engine_master getWidth]] + 20.304}]
  set derived_height [expr {2 * [microns [$engine_master getHeight]] + 71.28}]
  figure "outline from the partitions (um)" [format "%.3f x %.3f" $derived_width $derived_height] \
    [expr {abs([microns [$die dx]] - $derived_width) < 0.001 && abs([microns [$die dy]] - $derived_height) < 0.001}] "(equal to the die)"
}

# orientation by role
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set side [pin_side $inst]
  set box [$inst getBBox]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set place ""
  set placed_right 1
  switch -glob -- $level/$master/[$inst getName] {
    rpe_engine/fakeram_256x128/*context* {
      set wanted east
      set place "west end, north edge"
      set placed_right [expr {[$box xMin] == [$die xMin] && [$die yMax] - [$box yMax] < 0.048 * [$block getDbUnitsPerMicron]}]
    }
    rpe_engine/fakeram_256x128/* {
      set wanted west
      set place "east end, north edge"
      set placed_right [expr {[$box xMax] == [$die xMax] && [$die yMax] - [$box yMax] < 0.048 * [$block getDbUnitsPerMicron]}]
    }
    rpe_top/rpe_engine/* {
      set side [expr {[$inst getOrient] eq "R0" ? "south" : ([$inst getOrient] eq "MX" ? "north" : "other")}]
      set wanted [expr {[$box yMin] >= $middle ? "south" : "north"}]
    }
    default {
      set wanted [expr {$side in {east west} ? $side : "east or west"}]
    }
  }
  set upright [expr {$master eq "rpe_engine" || [$inst getOrient] in $upright_orientations}]
  figure "orientation [$inst getName]" "[$inst getOrient], pins $side" [expr {$side eq $wanted && $upright}] \
    "(pins $wanted[expr {$master eq "rpe_engine" ? "" : ", not turned"}])"
  if {$place ne ""} {
    figure "place [$inst getName]" [format "%.3f, %.3f" [microns [$box xMin]] [microns [$box yMin]]] $placed_right "($place)"
  }
}

# pins: sides and layers
set wrong_side {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern side} $pin_sides {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set at [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      if {[dict get $at $wanted] != 0} {
        lappend wrong_side $name
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_pin_layer} {
        lappend high_pins $name
      }
    }
  }
}
figure "pins off their edge" [llength $wrong_side] [expr {[llength $wrong_side] == 0}] "([join $pin_sides { }])"
figure "pins above M$top_pin_layer" [llength $high_pins] [expr {[llength $high_pins] == 0}]
foreach name [lrange $wrong_side 0 9] {
  puts "    $name"
}

# routing layers of the flow
set channel [open $routing_script]
set text [read $channel]
close $channel
set layers [expr {[regexp {set_routing_layers -signal (\S+)} $text -> found] ? $found : "none"}]
figure "signal layers in $routing_script" $layers [expr {$layers eq $signal_layers}] "($signal_layers)"

# scan flops
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops [$inst getName]
  } elseif {[string match DFF* $master]} {
    lappend plain_flops $inst
  }
}
set asynchronous 0
foreach inst $plain_flops {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    incr asynchronous
  }
}
set total [expr {[llength $scan_flops] + [llength $plain_flops]}]
figure "scan flops" [format "%d of %d (%.1f%%)" [llength $scan_flops] $total [expr {$total ? 100.0 * [llength $scan_flops] / $total : 0}]] \
  [expr {[llength $plain_flops] == $asynchronous && [llength $scan_flops] > 0}] "(all but asynchronous reset flops)"
figure "plain flops with asynchronous reset" $asynchronous [expr {$level eq "rpe_top" || $asynchronous == 0}]

# chain list
set channel [open $::env(CHECK_CHAINS)]
gets $channel
set members {}
set chain_clock {}
set chain_flops {}
set chain_out {}
while {[gets $channel line] >= 0} {
  if {[llength [split $line "\t"]] != 5} {
    error "chain list: unparsed line '$line'"
  }
  lassign [split $line "\t"] chain clock position instance scan_out
  dict lappend chain_flops $chain $instance
  dict lappend chain_clock $chain $clock
  dict set chain_out $chain $scan_out
  dict incr members $instance
}
close $channel

set repeated 0
dict for {instance count} $members {
  if {$count != 1} {
    incr repeated
  }
}
set missing 0
foreach name $scan_flops {
  if {![dict exists $members $name]} {
    incr missing
  }
}
figure "scan flops missing from the chains" $missing [expr {$missing == 0}]
figure "flops on more than one chain" $repeated [expr {$repeated == 0}]

set lengths {}
dict for {clock count} $chains {
  set found 0
  dict for {chain clocks} $chain_clock {
    if {[lsort -unique $clocks] eq [list $clock]} {
      incr found
      dict lappend lengths $clock [llength [dict get $chain_flops $chain]]
    }
  }
  figure "chains on $clock" $found [expr {$found == $count}] "($count)"
}
set mixed 0
dict for {chain clocks} $chain_clock {
  if {[llength [lsort -unique $clocks]] != 1} {
    incr mixed
  }
}
figure "chains with more than one clock" $mixed [expr {$mixed == 0}]
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  figure "chain lengths on $clock" [join $counts /] [expr {$spread <= 1}] "(within 1)"
}

# every member's clock is the one its chain claims
set wrong_clock 0
set group_of {}
foreach group $clock_groups {
  foreach clock $group {
    dict set group_of $clock $group
  }
}
dict for {chain flops} $chain_flops {
  set clock [lindex [dict get $chain_clock $chain] 0]
  foreach name $flops {
    set inst [$block findInst $name]
    set port [expr {$inst eq "NULL" ? "" : [clock_root [$inst findITerm CLK]]}]
    if {![dict exists $clock_ports $port] || [dict get $clock_ports $port] ne $clock} {
      incr wrong_clock
    }
  }
}
figure "chain members on another clock" $wrong_clock [expr {$wrong_clock == 0}]

# no chain ends on the first stage of a synchronizer, a flop that samples another
# clock group or an asynchronous reset
set bad_ends {}
dict for {chain flops} $chain_flops {
  set clock [lindex [dict get $chain_clock $chain] 0]
  set last [$block findInst [lindex $flops end]]
  set net [[$last findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set port [clock_root $clock_pin]
      if {![dict exists $clock_ports $port] || [dict get $group_of [dict get $clock_ports $port]] ne [dict get $group_of $clock]} {
        lappend bad_ends $chain
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_n lite_rst_n}} {
      lappend bad_ends $chain
    }
  }
}
figure "chains ending on a synchronizer" [llength $bad_ends] [expr {[llength $bad_ends] == 0}]

# links of the stitched chains in the netlist: scan_in to the first SI, each QN to
# the next SI and the last QN to scan_out, through the repair's buffers and pairs of
# inverters
proc driver_through_buffers {net} {
  set seen {}
  set inverted 0
  while {$net ni $seen} {
    lappend seen $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return [expr {$inverted ? "" : $net}]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

if {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED) eq "1"} {
  set broken {}
  dict for {chain flops} $chain_flops {
    set previous [[$block findBTerm $chain] getNet]
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [driver_through_buffers [[$inst findITerm SI] getNet]] ne $previous} {
        lappend broken "$chain at $name"
        break
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm [dict get $chain_out $chain]] getNet]
    if {$out_net eq "NULL" || [driver_through_buffers $out_net] ne $previous} {
      lappend broken "$chain at [dict get $chain_out $chain]"
    }
  }
  figure "chain links unlike the netlist" [llength $broken] [expr {[llength $broken] == 0}]
  foreach link $broken {
    puts "    $link"
  }
} else {
  puts "  chain links are not checked, since the chains are stitched after global placement"
}

if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: pass"

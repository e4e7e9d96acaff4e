# clock arrival at register clock pins, read from the timer
# midway between the early and late arrival of the rising edge, in ps
proc rising_arrival {pin clock {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  if {[llength $values] == 0} {
    error "clock: mean of nothing"
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register clock pins on both ends of the paths between two clocks
proc crossing_clock_pins {from to} {
  set pins {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    foreach pin [list $start $end] {
      set cell [get_cells -of_objects $pin]
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $pins]
}

# mean arrival of each clock at its own registers among the given clock pins
proc crossing_arrivals {pins {scene slow}} {
  set arrivals {clk {} lite_clk {}}
  foreach pin $pins {
    foreach clock {clk lite_clk} {
      if {![catch {rising_arrival $pin $clock $scene} time]} {
        dict lappend arrivals $clock $time
      }
    }
  }
  return [list [mean [dict get $arrivals clk]] [mean [dict get $arrivals lite_clk]]]
}

# one buffer at the root of a clock, between its port and the tree, leaving out
# the instances named in skip
proc delay_clock_root {port master index {skip {}}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${port}_match_buffer_$index"]
  set tree [odb::dbNet_create $block "${port}_match_$index"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} {
      $iterm disconnect
      $iterm connect $tree
    }
  }
  $tree setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc undo_clock_root_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set tree [[$buffer findITerm Y] getNet]
  foreach iterm [$tree getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tree
}

# mean insertion delay of a partition's registers at a 40 ps edge on its clock pin,
# as its views stage measured it
proc partition_register_insertion {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {edge_ps 40\s} $text] || ![regexp {mean_ps ([-0-9.]+)} $text -> mean]} {
    error "clock: $path gives no mean insertion delay at a 40 ps edge"
  }
  return $mean
}

# a buffer ahead of a pin, on the pin's side of its net
proc insert_ahead {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm Y] connect $branch
  [$buffer findITerm A] connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc undo_insert_ahead {buffer} {
  set input [[$buffer findITerm A] getNet]
  set branch [[$buffer findITerm Y] getNet]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $branch
}

# mean arrival of a clock at its own registers, macros left out
proc register_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    lappend times [rising_arrival $pin $clock]
  }
  return [mean $times]
}

# delays a branch until its clock reaches the pin at the target, within 5 ps
# each round tries every cell of the list at the head of the branch and keeps the
# one that leaves the smallest gap, so long gaps take the slowest cells first.
proc match_branch {pin_name clock target head cells prefix {estimate -placement}} {
  for {set index 0} {$index < 32} {incr index} {
    set gap [expr {$target - [rising_arrival [get_pins $pin_name] $clock]}]
    if {$gap <= 5.0} {
      return $gap
    }
    set chosen ""
    foreach master $cells {
      set buffer [insert_ahead $head $master ${prefix}_$index]
      estimate_parasitics $estimate
      set after [expr {$target - [rising_arrival [get_pins $pin_name] $clock]}]
      if {$chosen eq "" || abs($after) < abs($best)} {
        set chosen $master
        set best $after
      }
      undo_insert_ahead $buffer
    }
    if {abs($best) >= abs($gap)} {
      return $gap
    }
    set head [[insert_ahead $head $chosen ${prefix}_$index] findITerm A]
    estimate_parasitics $estimate
  }
  return [expr {$target - [rising_arrival [get_pins $pin_name] $clock]}]
}

# lite_clk matched to clk at the configuration crossing
# the chip aligns the two clocks only at the ports, so the shorter tree is delayed at
# its root by buffers until both reach the crossing's registers within 5 ps. each
# round takes the cell of the list that leaves the smallest gap.
proc match_crossing {crossing cells estimate tag} {
  for {set index 0} {$index < 30} {incr index} {
    lassign [crossing_arrivals $crossing] clk_arrival lite_arrival
    set gap [expr {$clk_arrival - $lite_arrival}]
    puts [format "clock: at the crossing clk %.1f ps, lite_clk %.1f ps, apart %.1f ps" $clk_arrival $lite_arrival $gap]
    if {abs($gap) <= 5.0} {
      return $gap
    }
    set port [expr {$gap > 0 ? "lite_clk" : "clk"}]
    set chosen ""
    foreach master $cells {
      set buffer [delay_clock_root $port $master ${tag}_$index]
      estimate_parasitics $estimate
      lassign [crossing_arrivals $crossing] clk_after lite_after
      set after [expr {$clk_after - $lite_after}]
      if {$chosen eq "" || abs($after) < abs($best)} {
        set chosen $master
        set best $after
      }
      undo_clock_root_delay $buffer
    }
    if {abs($best) >= abs($gap)} {
      return $gap
    }
    delay_clock_root $port $chosen ${tag}_$index
    estimate_parasitics $estimate
  }
  return $gap
}

# lateness of each partition's registers against the top's, in ps
proc partition_lateness {engines insertion} {
  set register_mean [register_arrival clk]
  set lateness {}
  foreach inst $engines {
    set name [$inst getName]
    dict set lateness $name [expr {[rising_arrival [get_pins $name/clk] clk] + $insertion - $register_mean}]
  }
  return $lateness
}

# the registers' tree delayed at its root until no partition is more than 5 ps late
# a branch's long wire read 4 to 18 ps slower on routes than on the placement
# estimate, and the registers 8 ps faster, so the aim is taken again on a route.
proc delay_registers_to_partitions {engines insertion cells branch_sources estimate tag} {
  for {set index 0} {$index < 16} {incr index} {
    set lateness [partition_lateness $engines $insertion]
    set latest [tcl::mathfunc::max {*}[dict values $lateness]]
    puts "clock: partitions late by [join [lmap {name value} $lateness {format "%s %.1f" $name $value}] {, }] ps"
    if {$latest <= 5.0} {
      return $lateness
    }
    set chosen ""
    foreach master $cells {
      set buffer [delay_clock_root clk $master ${tag}_$index $branch_sources]
      estimate_parasitics $estimate
      set after [tcl::mathfunc::max {*}[dict values [partition_lateness $engines $insertion]]]
      if {$chosen eq "" || abs($after) < abs($best)} {
        set chosen $master
        set best $after
      }
      undo_clock_root_delay $buffer
    }
    if {abs($best) >= abs($latest)} {
      break
    }
    delay_clock_root clk $chosen ${tag}_$index $branch_sources
    estimate_parasitics $estimate
  }
  return [partition_lateness $engines $insertion]
}

# the size of each cell of a list that brings a gap nearest zero, one cell at a time
# only sizes change, so every wire keeps its extracted parasitics. gap_script gives
# the gap in ps at the present sizes.
proc trim_by_sizing {insts masters gap_script} {
  set gap [uplevel #0 $gap_script]
  foreach inst $insts {
    set name [$inst getName]
    set kept [[$inst getMaster] getName]
    set best $gap
    foreach master $masters {
      replace_cell $name $master
      set after [uplevel #0 $gap_script]
      if {abs($after) < abs($best)} {
        set kept $master
        set best $after
      }
    }
    replace_cell $name $kept
    set gap $best
  }
  return $gap
}

# the driver and delay cells of a partition's branch, whose wires are short
# the long wires' repeaters are left at their size, for the clock slew
proc branch_cells {engine} {
  set block [ord::get_db_block]
  set cells {}
  set driver [[[$block findInst $engine] findITerm clk] getNet]
  set driver [$driver getFirstOutput]
  while {$driver ne "NULL" && [$driver getInst] ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    if {[string match *_clock_driver [[$driver getInst] getName]] || [string match *_delay_* [[$driver getInst] getName]]} {
      lappend cells [$driver getInst]
    }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $cells
}

# the root delay cells that lite_clk's tree has from the crossing match
proc root_delay_cells {port} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${port}_match_buffer_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

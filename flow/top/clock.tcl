# clock arrival at register clock pins, read from the timer
# midway between the early and late arrival of the rising edge, in ps
proc rising_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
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
proc crossing_arrivals {pins} {
  set arrivals {clk {} lite_clk {}}
  foreach pin $pins {
    foreach clock {clk lite_clk} {
      if {![catch {rising_arrival $pin $clock} time]} {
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

# insertion delay of a partition's clock pin, from its timing view
# a view without a tree gives one figure, a view with a tree a table by the slew at
# the pin, which is read here at the given slew
proc view_insertion_delay {path pin slew} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: $path has no pin $pin"
  }
  set group [string range $text $start end]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(([A-Za-z0-9_]+)\) \{\s*values\("([-0-9.,]+)"\)} $group -> template values]} {
    error "clock: $path gives $pin no max_clock_tree_path"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set head [string first "lu_table_template($template)" $text]
  if {$head < 0 || ![regexp {index_1\("([-0-9.,]+)"\)} [string range $text $head [expr {$head + 400}]] -> index]} {
    error "clock: $path has no template $template"
  }
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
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
proc match_branch {pin_name clock target head cells prefix} {
  for {set index 0} {$index < 32} {incr index} {
    set gap [expr {$target - [rising_arrival [get_pins $pin_name] $clock]}]
    if {$gap <= 5.0} {
      return $gap
    }
    set chosen ""
    foreach master $cells {
      set buffer [insert_ahead $head $master ${prefix}_$index]
      estimate_parasitics -placement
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
    estimate_parasitics -placement
  }
  return [expr {$target - [rising_arrival [get_pins $pin_name] $clock]}]
}

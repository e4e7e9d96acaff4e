# one level, mode and corner a session
set design $::env(LAYOUT_DESIGN)
set timing_corner $::env(HANDOFF_CORNER)
if {$design eq "rpe_top"} {
  set ::env(LAYOUT_CORNERS) $timing_corner
  source flow/top/corners.tcl
} else {
  set corners [list $timing_corner]
  source flow/common/libraries.tcl
}
source flow/common/stage.tcl
read_db $::env(LAYOUT_OUT)/final/$design.odb
source $platform/setRC.tcl
read_spef $::env(LAYOUT_OUT)/final/${design}_$timing_corner.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# worst slack of all paths and of the port paths, in ps
proc worst_slack {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}
set figures [dict create \
  setup [worst_slack max] \
  hold [worst_slack min] \
  input_setup [worst_slack max -from [all_inputs -no_clocks]] \
  input_hold [worst_slack min -from [all_inputs -no_clocks]] \
  output_setup [worst_slack max -to [all_outputs]] \
  output_hold [worst_slack min -to [all_outputs]]]

# a second session reads the shipped constraints and must time the layout as the flow's
# did. output paths may come out lower but never higher, and with them the worst slack.
if {[info exists ::env(HANDOFF_FLOW_TIMING)]} {
  set channel [open $::env(HANDOFF_FLOW_TIMING)]
  set flow [read $channel]
  close $channel
  set misses {}
  set table [list [format "%-14s %12s %12s %10s" slack flow shipped difference]]
  dict for {name shipped} $figures {
    if {![dict exists $flow $name]} {
      error "handoff: $::env(HANDOFF_FLOW_TIMING) has no $name"
    }
    set expected [dict get $flow $name]
    if {$expected eq "none" || $shipped eq "none"} {
      set difference [expr {$expected eq $shipped ? "-" : "missing"}]
    } else {
      set difference [format %.3f [expr {$shipped - $expected}]]
    }
    lappend table [format "%-14s %12s %12s %10s" $name $expected $shipped $difference]
    set lower_output [expr {[string match output_* $name] || ($name eq "setup" && $shipped eq [dict get $figures output_setup]) ||
      ($name eq "hold" && $shipped eq [dict get $figures output_hold])}]
    if {$difference eq "missing" || ($difference ne "-" && ($difference > 1.0 || ($difference < -1.0 && !$lower_output)))} {
      lappend misses $name
    }
  }
  set channel [open $::env(HANDOFF_OUT) w]
  puts $channel [join $table "\n"]
  close $channel
  puts [join $table "\n"]
  if {[llength $misses]} {
    error "handoff: the shipped constraints time [join $misses {, }] apart from the flow's"
  }
  exit
}

# registers of a clock: rising-edge flops, without macros, partitions and clock gates
proc clock_registers {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[$block findInst [get_full_name $cell]] isBlock] || [get_property $cell is_clock_gate]} {
      continue
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "handoff: $clock clocks no register"
  }
  return $pins
}

# last pin of the clock tree that every clock pin passes, macros and partitions
# included, found by tracing each back to the clock's port across nets and cell arcs
proc shared_clock_root {clock_pins} {
  set parent {}
  set children {}
  set sources {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    while {![dict exists $parent $name]} {
      set fanin {}
      if {[string first / $name] >= 0 && [get_property $pin direction] eq "input"} {
        set net [get_nets -of_objects $pin]
        set fanin [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $fanin]} {
          set fanin [get_ports -quiet -of_objects $net -filter "direction == input"]
        }
      } elseif {[string first / $name] >= 0} {
        foreach other [get_fanin -to $pin -flat -pin_levels 1] {
          if {[get_full_name $other] ne $name} {
            lappend fanin $other
          }
        }
      }
      if {[llength $fanin] > 1} {
        error "handoff: the clock reaches $name from more than one pin"
      }
      if {![llength $fanin]} {
        dict set parent $name ""
        dict set sources $name $pin
        break
      }
      set pin [lindex $fanin 0]
      dict set parent $name [get_full_name $pin]
      dict lappend children [get_full_name $pin] $name
      set name [get_full_name $pin]
    }
  }
  if {[dict size $sources] != 1} {
    error "handoff: the registers' clock paths start at [dict size $sources] pins"
  }
  set root [lindex [dict keys $sources] 0]
  while {[dict exists $children $root] && [llength [lsort -unique [dict get $children $root]]] == 1} {
    set root [lindex [dict get $children $root] 0]
  }
  return $root
}

# the constraints as the timer holds them
set folder [file dirname $::env(HANDOFF_OUT)]
file mkdir $folder
set written $folder/[file rootname [file tail $::env(HANDOFF_OUT)]].written.sdc
write_sdc $written
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel

# each port delay that counts from the clock arrival at a reference register, the
# register nearest the clock's mean arrival, gets that arrival as a number: late for
# an input's -max and an output's -min, early for the others. the timer also removes
# the pessimism of the tree that the reference register shares with the port's own
# register, which a number can't carry, so the output delays keep the removal on the
# root that every clock pin shares, and are no looser than the flow's.
set clocks {}
set body {}
set resolved 0
foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) ([-0-9.e]+) -clock \[get_clocks \{([^{}]+)\}\](.*) -reference_pin \[get_pins \{([^{}]+)\}\](.*)$} $line -> command side delay clock head reference tail]} {
    set bound [regexp -all -inline -- {-(?:min|max)\M} "$head $tail"]
    if {[llength $bound] != 1} {
      error "handoff: a port delay on a reference register needs one of -min and -max: $line"
    }
    if {![dict exists $clocks $clock]} {
      set registers [clock_registers $clock]
      set total 0.0
      foreach pin $registers {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      }
      set root [shared_clock_root [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
      set root_pin [get_pins -quiet $root]
      if {![llength $root_pin]} {
        set root_pin [get_ports $root]
      }
      dict set clocks $clock [dict create registers [llength $registers] mean [expr {$total / [llength $registers]}] \
        root $root credit [expr {[get_property $root_pin arrival_max_rise] - [get_property $root_pin arrival_min_rise]}] \
        references {}]
    }
    set pin [get_pins $reference]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set clocks $clock references $reference [list $late $early]
    set credit [dict get $clocks $clock credit]
    switch -- "$side [lindex $bound 0]" {
      "input -max" { set delay [expr {$delay + $late}] }
      "input -min" { set delay [expr {$delay + $early}] }
      "output -max" { set delay [expr {$delay - $early - $credit}] }
      "output -min" { set delay [expr {$delay - $late + $credit}] }
    }
    set line "$command [format %.3f $delay] -clock \[get_clocks \{$clock\}\]$head$tail"
    incr resolved
  }
  if {[regexp -- {-reference_pin|^\s*source\M|at_mean_arrival} $line]} {
    error "handoff: a line still depends on the layout or on another file: $line"
  }
  lappend body $line
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# generated by the hand-off build from $::env(LAYOUT_SDC) on the final layout of $design, $timing_corner corner; do not edit"
puts $channel "# $resolved port delays counted from the clock arrival at a reference register, the one nearest the mean arrival"
puts $channel "# of the clock's registers, and are given here as numbers. inputs add the register's late (-max) or early (-min)"
puts $channel "# arrival, and outputs subtract its early (-max) or late (-min) arrival less the clock pessimism removed on the"
puts $channel "# root of the tree that every clock pin shares. times in ps."
dict for {clock arrival} $clocks {
  dict for {reference times} [dict get $arrival references] {
    puts $channel [format "#   %s: reference %s, late %.3f, early %.3f; mean of %d registers %.3f; root %s, %.3f removed" \
      $clock $reference {*}$times [dict get $arrival registers] [dict get $arrival mean] [dict get $arrival root] [dict get $arrival credit]]
  }
}
puts $channel [join $body "\n"]
close $channel

set channel [open [file rootname $::env(HANDOFF_OUT)].timing w]
dict for {name value} $figures {
  puts $channel "$name $value"
}
close $channel
puts "handoff: $::env(HANDOFF_OUT) with $resolved port delays resolved"
dict for {name value} $figures {
  puts "flow $name $value"
}

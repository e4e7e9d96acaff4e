set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT) w]
set start [clock seconds]

proc figure {args} {
  puts $::report [join $args \t]
  puts [join $args \t]
}

proc record {args} {
  puts $::report [join $args \t]
}

# timing views of the corner, memories last for their time unit
foreach library [concat $::env(FLAT_LIBERTY) $::env(FLAT_MACRO_LIBERTY)] {
  read_liberty $library
}

# both levels as one hierarchy
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rpe_top
set engines [get_cells -quiet -filter "ref_name == rpe_engine" *]
figure engines [llength $engines]

# final netlists carry their trees, so the port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# the top's constraints derate only its own SRAMs, so the engine macros get the
# same 10% here, as the partition's constraints give them
foreach master $::env(FLAT_DERATED_MACROS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# parasitics of the top, then of each engine copy under its instance
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_ENGINE_SPEF) ne ""} {
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(FLAT_ENGINE_SPEF)
  }
}
figure parasitics [expr {$::env(FLAT_TOP_SPEF) ne "" && $::env(FLAT_ENGINE_SPEF) ne ""}]

set_propagated_clock [all_clocks]
record seconds [expr {[clock seconds] - $::start}]

# setup and hold per capture clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
      figure $check $name none
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    foreach path $worst {
      set wns [expr {min($wns, [get_property $path slack])}]
    }
    set tns 0.0
    set failing [find_timing_paths -path_delay $delay -to $clock -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
    if {[llength $failing] >= 200000} {
      record truncated $check $name
    }
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    figure $check $name [format %.1f $wns] [format %.1f $tns] [llength $failing]
  }
}

record seconds [expr {[clock seconds] - $::start}]

# clock arrival at every register, by level and clock
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set full [get_full_name $pin]
  set level top
  regexp {^(u_engine_\d+)/} $full -> level
  foreach clock [get_property $pin clocks] {
    record arrival [get_name $clock] $level [format %.2f [get_property $pin arrival_max_rise]] $full
  }
}

record seconds [expr {[clock seconds] - $::start}]

# registers where clk and lite_clk meet, joined by logic with no register between
# the timer's path objects are not used here, because reading the startpoint of some
# paths between the two clocks crashed it
proc clocked_by {cell clock} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq ""} {
    return ""
  }
  foreach found [get_property $pin clocks] {
    if {[get_name $found] eq $clock} {
      return $pin
    }
  }
  return ""
}
set partners {}
foreach cell [all_registers -clock lite_clk -edge_triggered] {
  set lite_pin [clocked_by $cell lite_clk]
  set neighbours {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {![get_property $end is_port]} {
        lappend neighbours [get_cells -of_objects $end]
      }
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach begin [get_fanin -to $pin -startpoints_only -flat] {
      if {![get_property $begin is_port]} {
        lappend neighbours [get_cells -of_objects $begin]
      }
    }
  }
  set meets 0
  foreach neighbour $neighbours {
    set core_pin [clocked_by $neighbour clk]
    if {$core_pin ne ""} {
      set meets 1
      dict set partners [get_full_name $core_pin] [get_property $core_pin arrival_max_rise]
    }
  }
  if {$meets && $lite_pin ne ""} {
    record meeting lite_clk [format %.2f [get_property $lite_pin arrival_max_rise]] [get_full_name $lite_pin]
  }
}
dict for {name arrival} $partners {
  record meeting clk [format %.2f $arrival] $name
}

figure done $mode $corner
close $report

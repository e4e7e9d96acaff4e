# one corner a session, since a timing model takes the clock-to-output of every
# corner that is loaded
set corners [list $::env(VIEW_CORNER)]
source flow/common/libraries.tcl
source flow/common/stage.tcl
read_db $::env(LAYOUT_OUT)/final/rpe_engine.odb
source $platform/setRC.tcl
read_spef $::env(LAYOUT_OUT)/final/rpe_engine_$::env(VIEW_CORNER).spef

set folder $::env(LAYOUT_OUT)/views
file mkdir $folder

# the constraints without the outside driver, whose delay the top's own cells give,
# so that it is not counted into every arc of the model
set channel [open $::env(LAYOUT_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} [read $channel] {}]
close $channel
set view_sdc $folder/rpe_engine_$::env(VIEW_CORNER).sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
set ::env(LAYOUT_SDC) $view_sdc
read_constraints
set_propagated_clock [all_clocks]

report_clock_latency
write_timing_model -library_name rpe_engine_$::env(VIEW_CORNER) $folder/rpe_engine_$::env(VIEW_CORNER).lib

# mean insertion delay of the registers, which the top aims its branches at
# the model's clock tree path is the latest sink's, some 30 ps beyond the registers'
# mean, so a top that aimed at it clocked the partitions early. it is read with the
# 40 ps edge that the top's branch drivers give, after the model has been written.
set_input_transition 40 [get_ports clk]
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
    continue
  }
  lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
if {[llength $arrivals] == 0} {
  error "views: no register on clk"
}
set channel [open $folder/rpe_engine_$::env(VIEW_CORNER)_clock.txt w]
puts $channel "edge_ps 40"
puts $channel "registers [llength $arrivals]"
puts $channel [format "mean_ps %.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $channel [format "min_ps %.2f" [tcl::mathfunc::min {*}$arrivals]]
puts $channel [format "max_ps %.2f" [tcl::mathfunc::max {*}$arrivals]]
close $channel

# the partition is closed to the top below M7, since its own wires reach M5 and its
# straps M6. the southern copies are placed mirrored, which the abstract must allow.
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/rpe_engine.lef
  set channel [open $folder/rpe_engine.lef]
  set text [read $channel]
  close $channel
  set text [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]

  # obstructions are cut back to the outline, since the writer bloats them 0.023 um past the
  # north and south edges, over the ends of the M5 pins, where the top's router then reaches
  # no pin without a short
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "views: $folder/rpe_engine.lef has no SIZE"
  }
  set start [string first "\n  OBS" $text]
  if {$start < 0} {
    error "views: $folder/rpe_engine.lef has no obstructions"
  }
  set end [string first "\n  END" $text $start]
  set clipped 0
  set lines {}
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^(\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set box [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      if {$box ne [list $x1 $y1 $x2 $y2]} {
        incr clipped
      }
      set line "$head[join $box { }]$tail"
    }
    lappend lines $line
  }
  set text [string replace $text $start $end [join $lines "\n"]]
  puts "views: $clipped obstructions cut back to $width x $height"

  source flow/common/overhang.tcl
  set text [add_overhang_obstructions $text]

  set channel [open $folder/rpe_engine.lef w]
  puts -nonewline $channel $text
  close $channel
}

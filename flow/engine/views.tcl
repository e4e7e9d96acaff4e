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

# the partition is closed to the top below M7, since its own wires reach M5 and its
# straps M6. the southern copies are placed mirrored, which the abstract must allow.
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/rpe_engine.lef
  set channel [open $folder/rpe_engine.lef]
  set text [read $channel]
  close $channel
  set channel [open $folder/rpe_engine.lef w]
  puts -nonewline $channel [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
  close $channel
}

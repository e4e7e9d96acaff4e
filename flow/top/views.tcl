source flow/top/corners.tcl
source flow/common/stage.tcl
load_stage final

# the constraints without the outside driver of the inputs, which the chip's own
# timing adds, so that the model's arcs do not count that driver twice
set corner $::env(LAYOUT_CORNERS)
set channel [open $::env(LAYOUT_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} [read $channel] {}]
close $channel
set view_sdc $::env(LAYOUT_OUT)/final/rpe_top_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
set ::env(LAYOUT_SDC) $view_sdc
read_constraints
set_propagated_clock [all_clocks]

read_spef $::env(LAYOUT_OUT)/final/rpe_top_$corner.spef
write_timing_model -library_name rpe_top_$corner $::env(LAYOUT_OUT)/final/rpe_top_$corner.lib

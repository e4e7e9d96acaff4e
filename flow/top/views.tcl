source flow/top/corners.tcl
source flow/common/stage.tcl
load_stage final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the view is written without the outside driver of the inputs, which the chip's own
# timing adds, so that its arcs do not count that driver twice
set_drive 0 [all_inputs]

set corner $::env(LAYOUT_CORNERS)
read_spef $::env(LAYOUT_OUT)/final/rpe_top_$corner.spef
write_timing_model -library_name rpe_top_$corner $::env(LAYOUT_OUT)/final/rpe_top_$corner.lib

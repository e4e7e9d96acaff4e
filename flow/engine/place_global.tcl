source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage pdn
read_constraints

check_before_placement

global_placement -timing_driven -density $::env(PLACE_DENSITY)

global_connect
report_placed_timing place_global
save_stage place_global

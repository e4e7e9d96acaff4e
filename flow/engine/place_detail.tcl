source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage place_global
read_constraints

# a buffer at every port, so that the top's wire meets one known load or driver.
# scan_mode is held by case analysis, which the port buffering passes by.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set scan_mode_loads [get_pins -of_objects [get_nets scan_mode] -filter "direction == input"]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $scan_mode_loads -buffer_name scan_mode_buffer \
  -net_name scan_mode_buffered

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
report_placed_timing place_detail
save_stage place_detail

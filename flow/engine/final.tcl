set corners {slow typical fast}
source flow/common/libraries.tcl
source flow/common/stage.tcl
# the last routed stage, route_repair unless the level's make settings name an ECO stage
set routed [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route_repair"}]
load_stage $routed

set folder $::env(LAYOUT_OUT)/final
file mkdir $folder

# a route that kept router markers is still extracted, so that its timing and views
# can be read, and the markers are named here and fail the sign-off's routing check
set channel [open $::env(LAYOUT_OUT)/$routed/violations_after.rpt]
set markers [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "final: $markers router markers left"

# the kit has one set of extraction rules, so the slow corner's maximum RC and the
# fast corner's minimum RC come from the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[expr {$markers > 0 ? "-allow_connection_faults" : ""}]
foreach corner $corners {
  write_spef $folder/rpe_engine_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $folder/rpe_engine_$corner.spef
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $folder/setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $folder/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
foreach corner $corners {
  puts "corner $corner"
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# netlists: the logical one without fill and taps, and one with supplies and every cell
write_verilog -remove_cells {FILLER* TAPCELL*} $folder/rpe_engine.v
write_verilog -include_pwr_gnd $folder/rpe_engine_supplies.v
write_db $folder/rpe_engine.odb
write_def $folder/rpe_engine.def

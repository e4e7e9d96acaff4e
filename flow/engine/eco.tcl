set corners {slow fast}
source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage route_repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set folder $::env(LAYOUT_OUT)/eco
file mkdir $folder

# extracted parasitics of the routed wires, at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/rpe_engine_before.spef
read_spef -corner slow $folder/rpe_engine_before.spef
read_spef -corner fast $folder/rpe_engine_before.spef

proc report_eco {path} {
  report_worst_slack -max > $path
  report_worst_slack -min >> $path
  report_tns >> $path
  unset_case_analysis [get_ports {scan_mode scan_en}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  read_constraints
  set_propagated_clock [all_clocks]
}
report_eco $folder/before.rpt

# places and masters of every cell before the edits
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# hold at the fast corner, with the margin that the top's flat timing needs on the paths
# into the partition
repair_timing -hold -hold_margin 6

# slew on the nets that scan_mode and scan_en hold constant
# the repairs leave a net under case analysis alone, and the grade's first layout left
# an INVx1 on such a net driving ten inverters, at 0.35 ns of slew at SS
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# wires of every net on a new, moved or resized cell are routed again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $folder/violations.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 \
  -droute_time_limit 1200

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# the final stage reads the markers left here
detailed_route -check_only -output_drc $folder/violations_after.rpt
set channel [open $folder/violations_after.rpt]
set left [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "eco: $left markers left"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/rpe_engine_after.spef
read_spef -corner slow $folder/rpe_engine_after.spef
read_spef -corner fast $folder/rpe_engine_after.spef
report_eco $folder/after.rpt
save_stage eco

source flow/top/corners.tcl
source flow/common/stage.tcl
source flow/top/clock.tcl
source flow/top/ports.tcl
source flow/top/passthrough.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set folder $::env(LAYOUT_OUT)/final
file mkdir $folder
check_port_buffers {clk lite_clk pt_clk} $folder/ports.rpt
save_stage final
write_verilog -remove_cells [get_lib_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_R}] $folder/rpe_top.v

# parasitics for each corner
# ASAP7 gives one set of extraction rules, so the slow corner's maximum RC and the
# fast corner's minimum RC come from the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/rpe_top_slow.spef
file copy -force $folder/rpe_top_slow.spef $folder/rpe_top_fast.spef
read_spef -corner slow $folder/rpe_top_slow.spef
read_spef -corner fast $folder/rpe_top_fast.spef

# figures of the routed top
report_worst_slack -max > $folder/timing.rpt
report_tns >> $folder/timing.rpt
report_worst_slack -min >> $folder/timing.rpt
foreach clock {clk lite_clk pt_clk} {
  report_checks -path_delay max -scene slow -path_group $clock -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $folder/timing.rpt
  report_checks -path_delay min -scene fast -path_group $clock -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $folder/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $folder/timing.rpt
report_crossing $folder/crossing.rpt

# shift mode on the same wires
set mission $::env(LAYOUT_SDC)
set ::env(LAYOUT_SDC) $::env(LAYOUT_SHIFT_SDC)
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max > $folder/timing_shift.rpt
report_tns >> $folder/timing_shift.rpt
report_worst_slack -min >> $folder/timing_shift.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $folder/timing_shift.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $folder/timing_shift.rpt
set ::env(LAYOUT_SDC) $mission
read_constraints
set_propagated_clock [all_clocks]

report_clock_latency > $folder/clocks.rpt
report_clock_skew >> $folder/clocks.rpt
set crossing [lsort -unique [concat [crossing_clock_pins clk lite_clk] [crossing_clock_pins lite_clk clk]]]
lassign [crossing_arrivals $crossing] clk_arrival lite_arrival
set channel [open $folder/clocks.rpt a]
puts $channel [format "crossing registers (%d clock pins): clk %.1f ps, lite_clk %.1f ps, apart %.1f ps" [llength $crossing] $clk_arrival $lite_arrival [expr {$clk_arrival - $lite_arrival}]]
foreach engine {u_engine_0 u_engine_1 u_engine_2 u_engine_3} {
  puts $channel [format "%s/clk at %.1f ps" $engine [rising_arrival [get_pins $engine/clk] clk]]
}
puts $channel [format "clk registers at %.1f ps on average" [register_arrival clk]]
close $channel

# cell counts, and the SLVT share by count
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set channel [open $folder/cells.rpt w]
puts $channel [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $channel
report_design_area
check_antennas -report_file $folder/antenna.rpt

# hand-off views
write_sdc $folder/rpe_top.sdc
write_abstract_lef -bloat_occupied_layers $folder/rpe_top.lef

# obstructions are cut back to the outline, since the writer bloats them 0.023 um past the
# north and south edges, over the pins there
set channel [open $folder/rpe_top.lef]
set text [read $channel]
close $channel
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  error "final: $folder/rpe_top.lef has no SIZE"
}
set start [string first "\n  OBS" $text]
if {$start < 0} {
  error "final: $folder/rpe_top.lef has no obstructions"
}
set end [string first "\n  END" $text $start]
set lines {}
foreach line [split [string range $text $start $end] "\n"] {
  if {[regexp {^(\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line "$head[expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]$tail"
  }
  lappend lines $line
}
set text [string replace $text $start $end [join $lines "\n"]]
source flow/common/overhang.tcl
set text [add_overhang_obstructions $text]
set channel [open $folder/rpe_top.lef w]
puts -nonewline $channel $text
close $channel

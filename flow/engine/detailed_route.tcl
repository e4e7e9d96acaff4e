set corners {slow fast}
source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set folder $::env(LAYOUT_OUT)/detailed_route
file mkdir $folder
read_guides $::env(LAYOUT_OUT)/global_route/rpe_engine.guide

# a route that has not closed after 40 minutes is saved with its violations, which
# the report names, rather than left to grind on a few markers
detailed_route -output_drc $folder/violations.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 \
  -droute_time_limit 2400

# the kit's technology LEF has no antenna rules and the kit no diode cell, so any
# finding here stops the stage
set antenna_violations [check_antennas -report_file $folder/antenna.rpt]
puts "detailed route: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "detailed route: $antenna_violations antenna violations, which the kit's rules should not give"
}

# filler cells of every threshold flavour in the gaps of the rows, joined to the
# rails. decap cells are left out, since their metal placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $folder/violations_final.rpt
set channel [open $folder/violations_final.rpt]
set violations [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "detailed route: $violations violations after fill, $antenna_violations antenna violations"
save_stage detailed_route

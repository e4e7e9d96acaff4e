source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, M6 straps are the partition's supply pins
# M6 carries no signal here, so its straps take the widest width the layer's width
# table allows (0.544 um) at half the M5 pitch. at the top each partition's current
# runs along these pins to the top's M7 straps, and on 0.288 um straps at 5.4 um the
# M6 pins were most of the top's drop between its M7 straps and the partition.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros, upright or mirrored only, so their M4 pins run east to west under the M5 straps
define_pdn_grid -name macros -macro -default -orient {R0 MY MX R180} -halo 1.08 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# pins on the south edge, placed after the grid so that they keep clear of the M5 straps
# the feed, alert and configuration logic lies in the band under the middle pair, so
# the pins take the span of that pair and its neighbouring channels. four tracks
# between pins leave each pin's access on M4 clear of its neighbours'.
set class_map [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
set accept_table [get_cells -hierarchical -filter "ref_name == fakeram_256x64 && full_name =~ *accept*"]
if {[llength $class_map] != 1 || [llength $accept_table] != 1} {
  error "pins: the middle pair of the macro row was not found"
}
set channel_width 9.0
set middle_west [[[ord::get_db_block] findInst [get_full_name $class_map]] getBBox]
set middle_east [[[ord::get_db_block] findInst [get_full_name $accept_table]] getBBox]
set pin_west [expr {[ord::dbu_to_microns [$middle_west xMin]] - $channel_width}]
set pin_east [expr {[ord::dbu_to_microns [$middle_east xMax]] + $channel_width}]
set_io_pin_constraint -region bottom:$pin_west-$pin_east -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 4 -min_distance_in_tracks

save_stage pdn

source flow/common/libraries.tcl
source flow/common/stage.tcl

read_verilog $::env(LAYOUT_NETLIST)
link_design rpe_top
source $platform/setRC.tcl
read_sdc $::env(LAYOUT_SDC)

source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set engines [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rpe_engine"] {get_full_name $cell}]]
set header_tables [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {get_full_name $cell}]]
if {[llength $engines] != 4 || [llength $header_tables] != 4} {
  error "floorplan: expected 4 engines and 4 header tables, found [llength $engines] and [llength $header_tables]"
}

# outline from the partitions, the spine and the centre channel
# the header tables are turned (33.25 um tall), so the spine keeps two strips of
# 11.4 um free of macro blockage for the pass-through and the partition pins.
set engine_master [[$block findInst [lindex $engines 0]] getMaster]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set centre_width 20.088
set spine_height 56.16
set width [expr {2 * $engine_width + $centre_width}]
set height [expr {2 * $engine_height + $spine_height}]
set width [expr {round($width / 0.054) * 0.054}]
set height [expr {round($height / 0.27) * 0.27}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]

set outline [list 0 0 $width $height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# partitions 2x2, pins facing the spine
set east_x [expr {$engine_width + $centre_width}]
set north_y [expr {$engine_height + $spine_height}]
place_macro -macro_name [lindex $engines 0] -location [list 0 $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $engines 1] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $engines 2] -location {0 0} -orientation MX -exact
place_macro -macro_name [lindex $engines 3] -location [list $east_x 0] -orientation MX -exact

# header tables in the spine
# each pair sits between a pass-through stage and the centre, turned so that the pin
# edge faces south, where its four rule checks are placed. a turned table has its read
# data at one end of that edge: the western pair is mirrored (MXR90) so that this end
# lies west, away from the column where the western partitions' pins enter the spine.
set passthrough_width 15.0
set table_width 46.8
set table_y [expr {$engine_height + ($spine_height - 33.25) / 2}]
set table_y [expr {round($table_y / 0.048) * 0.048}]
set west_x $passthrough_width
set east_x [expr {$width - $passthrough_width - 2 * $table_width}]
foreach name $header_tables x [list $west_x [expr {$west_x + $table_width}] $east_x [expr {$east_x + $table_width}]] \
    orientation {MXR90 MXR90 R90 R90} {
  place_macro -macro_name $name -location [list $x $table_y] -orientation $orientation -exact
}

foreach name [concat $engines $header_tables] {
  [$block findInst $name] setPlacementStatus FIRM
}

# pass-through stages held at their ends of the spine
# the timing-driven placer would pull both stages toward the middle to share the
# crossing, which leaves the port paths short of their 450 ps budget.
source flow/top/passthrough.tcl
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [expr {int($engine_height * $dbu)}]
set spine_top [expr {int(($engine_height + $spine_height) * $dbu)}]
set stage_width [expr {int($passthrough_width * $dbu)}]
set die_width [expr {int(round($width * $dbu))}]
foreach {name left} [list passthrough_west 0 passthrough_east [expr {$die_width - $stage_width}]] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $spine_bottom [expr {$left + $stage_width}] $spine_top
}
hold_passthrough_stages

set halo 1.08
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# pins
# ingress enters the northern half of the centre channel, alerts, configuration,
# clocks, resets and scan the southern half, and the pass-through crosses the spine.
set channel_range [format "%.3f-%.3f" [expr {$engine_width + 1.0}] [expr {$engine_width + $centre_width - 1.0}]]
set spine_range [format "%.3f-%.3f" [expr {$engine_height + 1.0}] [expr {$engine_height + $spine_height - 1.0}]]
set_io_pin_constraint -region top:$channel_range -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region left:$spine_range -pin_names [get_ports pt_in*]
set_io_pin_constraint -region right:$spine_range -pin_names [get_ports pt_out*]
set_io_pin_constraint -region bottom:$channel_range -pin_names [get_ports {m_axis_* s_axil_* scan_* clk lite_clk pt_clk rst_n lite_rst_n}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

save_stage floorplan

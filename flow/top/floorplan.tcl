source flow/common/libraries.tcl
source flow/common/stage.tcl

read_verilog $::env(LAYOUT_NETLIST)
link_design rpe_top
source $platform/setRC.tcl
read_sdc $::env(LAYOUT_SDC)

# no repairs against crosstalk
# the router's repairs buffer nets that switching neighbours may throw, which no limit
# or sign-off check asks for. on the pass-through crossing that put some 20,000
# repeaters into the spine. the setting is kept in the database for every stage.
if {![info exists ::env(LAYOUT_NO_NOISE_CURES)] || $::env(LAYOUT_NO_NOISE_CURES) eq ""} {
  error "floorplan: no setting that turns off the repairs' noise cures (LAYOUT_NO_NOISE_CURES)"
}
{*}$::env(LAYOUT_NO_NOISE_CURES)

source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set engines [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rpe_engine"] {get_full_name $cell}]]
set header_tables [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {get_full_name $cell}]]
if {[llength $engines] != 4 || [llength $header_tables] != 4} {
  error "floorplan: expected 4 engines and 4 header tables, found [llength $engines] and [llength $header_tables]"
}

# outline from the partitions, the spine and the centre channel
# the header tables stand upright (46.8 um tall), and the spine keeps 24.48 um of its
# height beside them free of macro blockage, in two strips above and below.
set engine_master [[$block findInst [lindex $engines 0]] getMaster]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
# the channel puts the eastern partitions' M5 pins on the M5 tracks and the sites
set centre_width 20.304
set spine_height 71.28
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

# header tables at the ends of the spine, in facing pairs
# the pin edges of a pair meet across a channel that holds the pair's eight rule
# checks. a table's read data lies at one end of its pin edge, so the western table
# of a pair is mirrored about y (data at the bottom) and the eastern one about x
# (data at the top), and the two tables' 512 read bits enter the channel at
# opposite ends.
set halo 1.08
set table_width 33.25
set table_height 46.8
set rule_channel 10.8
set pair_width [expr {2 * $table_width + $rule_channel}]
set table_y [expr {$engine_height + ($spine_height - $table_height) / 2}]
set table_y [expr {round($table_y / 0.048) * 0.048}]
set west_x $halo
set east_x [expr {round(($width - $halo - $pair_width) / 0.054) * 0.054}]
set columns [list $west_x [expr {$west_x + $table_width + $rule_channel}] $east_x [expr {$east_x + $table_width + $rule_channel}]]

# a mirrored table's M4 pins reach the tracks half a pitch higher than an upright one's
set rows [list $table_y [expr {$table_y + 0.024}] $table_y [expr {$table_y + 0.024}]]
foreach name $header_tables x $columns y $rows orientation {MY MX MY MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

foreach name [concat $engines $header_tables] {
  [$block findInst $name] setPlacementStatus FIRM
}

# pass-through stages held just inside the header tables
# the port wires cross the tables' columns on M6 with no cell on them, and the
# crossing between the stages runs where repeaters can stand at any height of the
# spine. a timing-driven placer would pull both stages toward the middle to share
# the crossing, which leaves the port paths short of their 450 ps budget.
source flow/top/passthrough.tcl
set passthrough_width 15.0
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [expr {int($engine_height * $dbu)}]
set spine_top [expr {int(($engine_height + $spine_height) * $dbu)}]
set stage_width [expr {int($passthrough_width * $dbu)}]
set west_left [expr {int(round(($west_x + $pair_width + $halo) * $dbu))}]
set east_left [expr {int(round(($east_x - $halo) * $dbu)) - $stage_width}]
foreach {name left} [list passthrough_west $west_left passthrough_east $east_left] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $spine_bottom [expr {$left + $stage_width}] $spine_top
}
hold_passthrough_stages

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# pins
# ingress enters the northern half of the centre channel, alerts, configuration,
# clocks, resets and scan the southern half, and the pass-through crosses the spine.
set channel_range [format "%.3f-%.3f" [expr {$engine_width + 1.0}] [expr {$engine_width + $centre_width - 1.0}]]
set_io_pin_constraint -region top:$channel_range -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region bottom:$channel_range -pin_names [get_ports {m_axis_* s_axil_* scan_* clk lite_clk pt_clk rst_n lite_rst_n}]

# pass-through pins, bit by bit from the bottom of the spine, pt_in and pt_out of a
# bit at the same height. they take every second M6 track clear of the M6 straps,
# and every second M4 track in the strips beside the tables, since a table's M4
# obstruction reaches to within a halo of the die's edge.
set low [expr {$engine_height + 1.0}]
set high [expr {$engine_height + $spine_height - 1.0}]
set slots {}
for {set y [expr {0.016 + 2 * 0.064 * ceil(($low - 0.016) / 0.128)}]} {$y <= $high} {set y [expr {$y + 0.128}]} {
  set offset [expr {fmod($y - 1.35, 5.4)}]
  if {$offset > -0.1 && $offset < 0.772 || $offset > 5.3} {
    continue
  }
  lappend slots [list $y M6]
}
for {set y [expr {0.012 + 2 * 0.048 * ceil(($low - 0.012) / 0.096)}]} {$y <= $high} {set y [expr {$y + 0.096}]} {
  if {$y > $table_y - 0.2 && $y < $table_y + $table_height + 0.224} {
    continue
  }
  lappend slots [list $y M4]
}
set slots [lsort -real -index 0 $slots]
set bits [llength [get_ports pt_in*]]
if {[llength $slots] < $bits} {
  error "pins: [llength $slots] places on the spine's edges for $bits pass-through bits"
}
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [lindex $slots [expr {$bit * [llength $slots] / $bits}]] y layer
  place_pin -pin_name "pt_in\[$bit\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "pt_out\[$bit\]" -layer $layer -location [list $width $y] -force_to_die_boundary
}
puts "pins: $bits pass-through bits on [llength $slots] places"
# the other pins keep clear of the M5 and M7 strap pairs that the grid puts over the
# centre channel, with 0.1 um on each side. the pins are placed before the grid, and
# pins beside the straps left the route with shorts at the channel's edges.
set exclusions {}
foreach {pitch offset low high} {5.4 1.35 -0.06 0.252 10.8 2.7 -0.272 1.136} {
  for {set centre $offset} {$centre < $width} {set centre [expr {$centre + $pitch}]} {
    if {$centre + $high < $engine_width || $centre + $low > $engine_width + $centre_width} {
      continue
    }
    set range [format "%.3f-%.3f" [expr {$centre + $low - 0.1}] [expr {$centre + $high + 0.1}]]
    lappend exclusions -exclude top:$range -exclude bottom:$range
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$exclusions

save_stage floorplan

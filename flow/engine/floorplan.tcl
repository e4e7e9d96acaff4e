source flow/common/libraries.tcl
source flow/common/stage.tcl

read_verilog $::env(LAYOUT_NETLIST)
link_design rpe_engine
source $platform/setRC.tcl
read_sdc $::env(LAYOUT_SDC)

source flow/common/scan_swap.tcl

# macros by role
set banks {}
set accept_table {}
set class_map {}
set flow_context {}
set rule_table {}
foreach inst [get_cells -hierarchical -filter "is_memory"] {
  set name [get_full_name $inst]
  switch -glob -- "[get_property $inst ref_name] $name" {
    "fakeram_256x64 *accept*"   { lappend accept_table $name }
    "fakeram_256x64 *"          { lappend banks $name }
    "fakeram7_256x32 *"         { lappend class_map $name }
    "fakeram_256x128 *context*" { lappend flow_context $name }
    "fakeram_256x128 *"         { lappend rule_table $name }
    default                     { error "floorplan: no place is planned for macro $name" }
  }
}
foreach {role count} [list accept_table 1 class_map 1 flow_context 1 rule_table 1] {
  if {[llength [set $role]] != $count} {
    error "floorplan: found [llength [set $role]] macros for $role, expected $count"
  }
}
if {[llength $banks] < 6 || [llength $banks] > 8} {
  error "floorplan: [llength $banks] transition banks, outside the accepted 6 to 8 groups"
}
set banks [lsort -dictionary $banks]
puts "floorplan: [llength $banks] transition banks, [llength [get_cells -hierarchical -filter is_memory]] macros"

# row of pairs along the north edge
# banks of the lower groups go west, the class map and accept table sit in the middle
# pair, so the class bits and accepts run at most half the row.
set half [expr {([llength $banks] + 1) / 2}]
set row [concat [lrange $banks 0 $half-1] $class_map $accept_table [lrange $banks $half end]]

# outline
# the flow context and rule table stand upright at the two ends of the row, so their
# height sets the partition's, and the width is the row, both of them and a logic
# channel at each of their pin edges.
set site_width 0.054
set row_height 0.270
set channel_width 9.0
set halo 1.08
set row_macros_width 0.0
foreach name $row {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set row_macros_width [expr {$row_macros_width + [ord::dbu_to_microns [$master getWidth]]}]
}
set end_master [[[ord::get_db_block] findInst [lindex $flow_context 0]] getMaster]
set end_width [ord::dbu_to_microns [$end_master getWidth]]
set end_height [ord::dbu_to_microns [$end_master getHeight]]
set pair_count [expr {([llength $row] + 1) / 2}]
set channel_count [expr {$pair_count + 2}]
set sites [expr {int(ceil(($row_macros_width + 2 * $end_width + $channel_count * $channel_width) / $site_width))}]
set width [expr {$sites * $site_width}]
set channel_width [expr {($width - $row_macros_width - 2 * $end_width) / $channel_count}]
set rows [expr {int(ceil(($end_height + $halo) / $row_height))}]
set height [expr {$rows * $row_height}]

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "floorplan: cells %.1f um2, channel %.3f um, outline %.3f x %.3f um" $cell_area $channel_width $width $height]

set outline [list 0 0 $width $height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# macros on the M4 track pitch, so every macro pin meets a track
proc track_floor {y} {
  return [expr {floor($y / 0.048) * 0.048}]
}

# flow context and rule table
# a fakeram has every signal pin on its west edge, on M4. the flow context at the west
# end is mirrored and the rule table at the east end upright, so both pin edges face
# a channel that the band below the row reaches.
set end_y [track_floor [expr {$height - $end_height}]]
place_macro -macro_name [lindex $flow_context 0] -location [list 0 $end_y] -orientation MY -exact
place_macro -macro_name [lindex $rule_table 0] -location [list [expr {$width - $end_width}] $end_y] -orientation R0 -exact

# transition banks and tables
# in each pair the west macro is mirrored (MY) and the east one upright, so both pin
# edges face the channel and their backs abut the neighbouring pair.
set bank_master [[[ord::get_db_block] findInst [lindex $banks 0]] getMaster]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set y [track_floor [expr {$height - $bank_height}]]
set x [expr {$end_width + $channel_width}]
foreach {west east} $row {
  set west_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst $west] getMaster] getWidth]]
  place_macro -macro_name $west -location [list [format %.3f $x] $y] -orientation MY -exact
  set x [expr {$x + $west_width + $channel_width}]
  if {$east ne ""} {
    set east_width [ord::dbu_to_microns [[[[ord::get_db_block] findInst $east] getMaster] getWidth]]
    place_macro -macro_name $east -location [list [format %.3f $x] $y] -orientation R0 -exact
    set x [expr {$x + $east_width}]
  }
}

foreach inst [get_cells -hierarchical -filter "is_memory"] {
  [[ord::get_db_block] findInst [get_full_name $inst]] setPlacementStatus FIRM
}

# rows and taps
# the macros keep 3 um free of rows above and below, so that the wires into the
# channels have room at the channel mouths below the row, where the router ran out of
# tracks with the side halo of 1.08 um
set band_halo 3.0
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $halo -halo_width_y $band_halo

save_stage floorplan

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$memory.lef
}
foreach lef [string trim $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options [list -resolution $::env(PICTURE_RESOLUTION)]
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}

# congestion of a trial global route, drawn over the placed cells
if {[info exists ::env(PICTURE_CONGESTION)]} {
  set_routing_layers -signal $::env(PICTURE_CONGESTION)
  global_route -allow_congestion -congestion_iterations 5 -verbose
  lappend options -display_option [list "Heat Maps/Routing Congestion" true]
}

# cells and macros, without the grid and taps
save_image {*}$options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE_FILE)

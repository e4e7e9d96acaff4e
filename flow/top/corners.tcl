set platform $::env(FLOW_HOME)/platforms/asap7
set threshold_flavours {R L SL}
set memories {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x256}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_lef $::env(ENGINE_ABSTRACT)/rpe_engine.lef

# partition's clock pin before its own tree
# a view written from the placed partition has no tree, so its clock pin carries the
# whole clock net (about 2.2 pF) and no insertion delay. the top would then build a
# tree for a load that the partition's own tree replaces by one buffer input, so it
# reads a run-time copy in which that pin has a BUFx16f input's 2.3 fF.
proc partition_view {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set end [string first {timing()} $text $start]
  if {$start < 0 || $end < 0} {
    error "corners: $path has no clk pin"
  }
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("0\.0+"\)} [string range $text $start end]]} {
    return $path
  }
  set head [string range $text $start $end]
  set head [regsub -all {(capacitance : )[0-9.]+} $head {\12.3}]
  set head [regsub -all {(capacitance_range \()[0-9.]+, [0-9.]+} $head {\12.3, 2.3}]
  set folder $::env(LAYOUT_OUT)/partition_views
  file mkdir $folder
  set copy $folder/[file tail $path]
  set channel [open $copy w]
  puts -nonewline $channel [string replace $text $start $end $head]
  close $channel
  puts "corners: $path has no clock tree, its clock pin is read as 2.3 fF from $copy"
  return $copy
}

# setup at the slow corner, hold at the fast one
# the memories have one view, and the partition's placed abstract has a slow view
# only, so until its routed views exist the fast corner times both with these.
set corners {slow fast}
if {[info exists ::env(LAYOUT_CORNERS)]} {
  set corners $::env(LAYOUT_CORNERS)
}
define_corners {*}$corners
foreach {corner process} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach flavour $threshold_flavours {
    foreach family {AO_*_nldm_211120.lib.gz INVBUF_*_nldm_220122.lib.gz OA_*_nldm_211120.lib.gz
                    SIMPLE_*_nldm_211120.lib.gz SEQ_*_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavour}VT_$process] $family]
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
  set engine_view $::env(ENGINE_TIMING)/rpe_engine_$corner.lib
  if {![file exists $engine_view]} {
    set engine_view $::env(ENGINE_TIMING)/rpe_engine_slow.lib
  }
  read_liberty -corner $corner [partition_view $engine_view]
}

# restricted cell list
set channel [open $::env(LAYOUT_DONT_USE)]
set_dont_use [split [string trim [read $channel]] "\n"]
close $channel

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
if {[info exists ::env(ENGINE_ABSTRACT)]} {
  read_lef $::env(ENGINE_ABSTRACT)/rpe_engine.lef
}

# timing views by corner, memories last
# a stage sets corners before it sources this file, and gets the slow corner alone by
# default. the SRAMs have a typical view only, which every corner takes.
if {![info exists skip_liberty]} {
  if {![info exists corners]} {
    set corners slow
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach flavour $threshold_flavours {
      foreach family {AO_*_@_nldm_211120.lib.gz INVBUF_*_@_nldm_220122.lib.gz OA_*_@_nldm_211120.lib.gz
                      SIMPLE_*_@_nldm_211120.lib.gz SEQ_*_@_nldm_220123.lib} {
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavour}VT @ $process] $family]
      }
    }
    foreach memory $memories {
      read_liberty {*}$scope $platform/lib/NLDM/$memory.lib
    }
    if {[info exists ::env(ENGINE_ABSTRACT)]} {
      read_liberty {*}$scope $::env(ENGINE_ABSTRACT)/rpe_engine_$corner.lib
    }
  }
}

# restricted cell list
if {[info exists ::env(LAYOUT_DONT_USE)]} {
  set channel [open $::env(LAYOUT_DONT_USE)]
  set_dont_use [split [string trim [read $channel]] "\n"]
  close $channel
}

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

# slow corner timing views, memories last
if {![info exists skip_liberty]} {
  foreach flavour $threshold_flavours {
    foreach family {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz
                    SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavour}VT] $family]
    }
  }
  foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
  if {[info exists ::env(ENGINE_ABSTRACT)]} {
    read_liberty $::env(ENGINE_ABSTRACT)/rpe_engine_slow.lib
  }
}

# restricted cell list
if {[info exists ::env(LAYOUT_DONT_USE)]} {
  set channel [open $::env(LAYOUT_DONT_USE)]
  set_dont_use [split [string trim [read $channel]] "\n"]
  close $channel
}

proc save_stage {stage} {
  set block [ord::get_db_block]
  set folder $::env(LAYOUT_OUT)/$stage
  file mkdir $folder
  write_db $folder/[$block getName].odb
  write_def $folder/[$block getName].def
  write_verilog $folder/[$block getName].v
}

proc load_stage {stage} {
  read_db $::env(LAYOUT_OUT)/$stage/$::env(LAYOUT_DESIGN).odb
  source $::platform/setRC.tcl
}

# constraints that match nothing
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(LAYOUT_SDC)]
  set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* match).*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints: [llength $misses] commands match nothing\n[join $misses \n]"
  }
}

proc macro_faults {} {
  set block [ord::get_db_block]
  # the die, since a DEF read back gives a core only as wide as its rows
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    set symmetry [[$inst getMaster] getSymmetryR90]
    if {[string match *R90* [$inst getOrient]] || [string match *R270* [$inst getOrient]]} {
      if {!$symmetry} {
        lappend faults "$name is turned, which its master does not allow"
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $faults
}

proc supply_faults {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $faults
}

# placement gate: unconstrained ends, macros and supplies
proc check_before_placement {{tolerated {}}} {
  tee -variable setup { check_setup -verbose }
  set faults {}
  set warning ""
  foreach line [concat [split $setup "\n"] {Warning:}] {
    if {[regexp {^Warning: ?(.*)$} $line -> next]} {
      if {$warning ne "" && !$named} {
        lappend faults $warning
      }
      set warning $next
      set named 0
    } elseif {$warning ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      set named 1
      set excused 0
      foreach pattern $tolerated {
        if {[regexp $pattern $name]} {
          set excused 1
        }
      }
      if {!$excused} {
        lappend faults "$warning: $name"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "constraints leave paths open:\n[join $faults \n]"
  }

  set faults [macro_faults]
  if {[llength $faults] > 0} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  global_connect
  set faults [supply_faults]
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins are not connected, such as [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc report_placed_timing {stage} {
  set folder $::env(LAYOUT_OUT)/$stage
  file mkdir $folder
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_worst_slack -max > $folder/timing.rpt
  report_tns >> $folder/timing.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $folder/timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $folder/timing.rpt
  report_design_area
}

# the same on a trial global route's layers and lengths
proc report_routed_estimate {stage} {
  set report $::env(LAYOUT_OUT)/$stage/timing_global_route.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
}

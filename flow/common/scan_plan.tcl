proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# chains are cut from one clock domain in columns of equal length and snake
# through their column, so the stitch after placement stays short.
proc write_scan_plan {chains path} {
  set block [ord::get_db_block]
  set clock_of_port {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
  }

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_root [$inst findITerm CLK]]
    if {![dict exists $clock_of_port $port]} {
      error "scan plan: [$inst getName] is clocked from '$port', which carries no clock"
    }
    set location [$inst getLocation]
    dict lappend domains [dict get $clock_of_port $port] [list [$inst getName] [lindex $location 0] [lindex $location 1]]
  }

  set channel [open $path w]
  puts $channel "chain\tclock\tposition\tinstance"
  foreach clock [dict keys $domains] {
    set ports {}
    foreach {chain_clock port} $chains {
      if {$chain_clock eq $clock} {
        lappend ports $port
      }
    }
    if {[llength $ports] == 0} {
      error "scan plan: no chain is planned for clock $clock"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [llength $flops]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    for {set c 0} {$c < [llength $ports]} {incr c} {
      set first [expr {$c * $count / [llength $ports]}]
      set last [expr {($c + 1) * $count / [llength $ports] - 1}]
      set column {}
      foreach flop [lrange $flops $first $last] {
        lassign $flop name x y
        set row [expr {$y / $row_height}]
        lappend column [list $name [expr {$row % 2 ? -$x : $x}] $row]
      }
      set column [lsort -integer -index 2 [lsort -integer -index 1 $column]]
      set position 0
      foreach flop $column {
        puts $channel "[lindex $ports $c]\t$clock\t$position\t[lindex $flop 0]"
        incr position
      }
      puts "scan plan: chain [lindex $ports $c] on $clock, $position flops"
    }
  }
  close $channel
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan inputs off scan_en during global placement
# the scan swap ties SE and SI of every flop to scan_en. left so, the placer's repair
# would buffer one net of some 9,500 pins that the stitch and the scan_en tree replace.
proc free_scan_inputs {} {
  set count 0
  foreach inst [scan_flops] {
    foreach pin {SE SI} {
      [$inst findITerm $pin] disconnect
    }
    incr count
  }
  puts "scan stitch: SE and SI of $count flops freed for placement"
}

# a flop that samples an input port directly, such as the reset register, must not
# end a chain, because the chain's last stage then drives the scan output from a
# crossing.
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# chains by location
# the flops of one clock are cut by x into columns of equal count, one a chain, and
# each chain snakes through its column row by row from the south edge, where the scan
# ports are. chains is a list of {clock scan_in scan_out}, and the chain list is
# written as one line a flop.
proc stitch_scan_chains {chains path} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set clock_of_port {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
  }
  set domains {}
  foreach inst [scan_flops] {
    set port [clock_root [$inst findITerm CLK]]
    if {![dict exists $clock_of_port $port]} {
      error "scan stitch: [$inst getName] is clocked from '$port', which carries no clock"
    }
    dict lappend domains [dict get $clock_of_port $port] $inst
  }

  set channel [open $path w]
  puts $channel "chain\tclock\tposition\tinstance\tscan_out"
  dict for {clock flops} $domains {
    set ports {}
    foreach chain $chains {
      if {[lindex $chain 0] eq $clock} {
        lappend ports [lrange $chain 1 2]
      }
    }
    if {[llength $ports] == 0} {
      error "scan stitch: no chain is planned for clock $clock"
    }

    set located [lsort -integer -index 1 [lmap inst $flops {concat [list $inst] [$inst getLocation]}]]
    set count [llength $located]
    for {set c 0} {$c < [llength $ports]} {incr c} {
      lassign [lindex $ports $c] scan_in scan_out
      set column {}
      foreach entry [lrange $located [expr {$c * $count / [llength $ports]}] [expr {($c + 1) * $count / [llength $ports] - 1}]] {
        lassign $entry inst x y
        set row [expr {$y / $row_height}]
        lappend column [list $inst [expr {$row % 2 ? -$x : $x}] $row]
      }
      set members [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $column]] {lindex $entry 0}]

      set last [expr {[llength $members] - 1}]
      for {set end $last} {$end > 0 && [samples_port [lindex $members $end]]} {incr end -1} {}
      if {$end != $last} {
        set members [concat [lrange $members 0 $end-1] [lrange $members $end+1 end] [list [lindex $members $end]]]
      }

      set previous [port_net $scan_in]
      set position 0
      foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
        puts $channel "$scan_in\t$clock\t$position\t[$inst getName]\t$scan_out"
        incr position
      }

      # the RTL drives each scan output through a buffer from a tie cell, and the
      # buffer stays as the port's driver
      set driver ""
      foreach iterm [[port_net $scan_out] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan stitch: $scan_out is not driven by a buffer"
      }
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      puts "scan stitch: $scan_in to $scan_out on $clock, $position flops"
    }
  }
  close $channel
}

# scan_en tree
# scan_en is held at 0 in mission mode and at 1 in shift, and reaches every SE pin.
# one leaf buffer serves each tile of the die, one trunk buffer each group of leaves,
# and a root buffer at the port drives the trunks, so that the port is one load and
# slew stays within the library's limits.
proc build_scan_enable_tree {tile_size leaf_load group_size leaf_cell trunk_cell root_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tile [ord::microns_to_dbu $tile_size]

  set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set root [odb::dbNet_create $block scan_enable_root]
  set root_buffer [odb::dbInst_create $block [$db findMaster $root_cell] scan_enable_root_buffer]
  $root_buffer setLocation [$port_box xMin] [$port_box yMax]
  $root_buffer setPlacementStatus PLACED
  [$root_buffer findITerm A] connect [port_net scan_en]
  [$root_buffer findITerm Y] connect $root

  set tiles {}
  foreach inst [scan_flops] {
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne "NULL"} {
      error "scan stitch: [$inst getName]/SE is already connected"
    }
    lassign [$inst getLocation] x y
    dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $iterm $x $y]
  }

  # a crowded tile is split, so that no leaf drives more than leaf_load pins
  set leaves {}
  set index 0
  dict for {key pins} $tiles {
    set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
    set parts [expr {([llength $pins] + $leaf_load - 1) / $leaf_load}]
    for {set part 0} {$part < $parts} {incr part} {
      set share [lrange $pins [expr {$part * [llength $pins] / $parts}] [expr {($part + 1) * [llength $pins] / $parts - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap pin $share {lindex $pin 1}]] / [llength $share]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $share {lindex $pin 2}]] / [llength $share]}]
      set net [odb::dbNet_create $block "scan_enable_leaf_$index"]
      set buffer [odb::dbInst_create $block [$db findMaster $leaf_cell] "scan_enable_leaf_buffer_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach pin $share {
        [lindex $pin 0] connect $net
      }
      lappend leaves [list $buffer $x $y]
      incr index
    }
  }

  set leaves [lsort -integer -index 1 $leaves]
  set groups 0
  for {set first 0} {$first < [llength $leaves]} {incr first $group_size} {
    set members [lrange $leaves $first [expr {$first + $group_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 2}]] / [llength $members]}]
    set net [odb::dbNet_create $block "scan_enable_trunk_$groups"]
    set driver [odb::dbInst_create $block [$db findMaster $trunk_cell] "scan_enable_trunk_buffer_$groups"]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $net
    [$driver findITerm A] connect $root
    foreach leaf $members {
      [[lindex $leaf 0] findITerm A] connect $net
    }
    incr groups
  }
  puts "scan stitch: scan_en drives $groups trunk buffers and $index leaf buffers"
}

# chains by location
# the scan flops of one clock are ordered in vertical stripes, up one stripe and down
# the next, and the order is cut into chains of equal length, so that each chain
# covers one compact part of the die and its stitch stays short.
proc order_by_stripes {flops stripe_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set stripe [expr {int($x / $stripe_width)}]
    set height [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $inst $stripe $height $x]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan chains: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# chains: a list of {clock scan_in scan_out}; the chain list is written as a TSV
proc stitch_scan_chains {chains path} {
  set block [ord::get_db_block]
  set stripe_width [ord::microns_to_dbu 5.4]
  set channel [open $path w]
  puts $channel "chain\tclock\tposition\tinstance\tscan_out"

  foreach clock [lsort -unique [lmap chain $chains {lindex $chain 0}]] {
    set ports {}
    foreach chain $chains {
      if {[lindex $chain 0] eq $clock} {
        lappend ports [lrange $chain 1 2]
      }
    }
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set flops [order_by_stripes $flops $stripe_width]
    set count [llength $flops]

    for {set c 0} {$c < [llength $ports]} {incr c} {
      lassign [lindex $ports $c] scan_in scan_out
      set members [lrange $flops [expr {$c * $count / [llength $ports]}] [expr {($c + 1) * $count / [llength $ports] - 1}]]
      set previous [port_net $scan_in]
      set position 0
      foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
        puts $channel "$scan_in\t$clock\t$position\t[$inst getName]\t$scan_out"
        incr position
      }

      # the RTL drives each scan output through a buffer from a tie cell
      set driver ""
      foreach iterm [[port_net $scan_out] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan chains: $scan_out is not driven by a buffer"
      }
      set input [$driver findITerm A]
      $input disconnect
      $input connect $previous
      puts "scan chains: $scan_in to $scan_out on $clock, $position flops"
    }
  }
  close $channel
}

# scan inputs off scan_en during global placement
# the scan swap ties SE and SI of every flop to scan_en. left so, the placer's repair
# buffers a net of some 16,000 pins that the stitch and the scan_en tree replace.
proc free_scan_inputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      foreach pin {SE SI} {
        [$inst findITerm $pin] disconnect
      }
      incr count
    }
  }
  puts "scan chains: SE and SI of $count flops freed for placement"
}

# buffer tree of a port held constant in mission mode
# a root buffer at the port drives the pins left on the port's net, such as the
# partitions' pins, and one trunk buffer for each group of tile buffers. each tile of
# the die has a buffer for the given pins in it, placed at their centre.
proc build_port_tree {port_name pins prefix tile_size group_size} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port [port_net $port_name]
  set root [odb::dbNet_create $block ${prefix}_root]
  set root_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_R] ${prefix}_root_buffer]
  foreach iterm [$port getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  [$root_buffer findITerm A] connect $port
  [$root_buffer findITerm Y] connect $root
  lassign [[$block findBTerm $port_name] getFirstPinLocation] found x y
  $root_buffer setLocation $x [expr {$y + [ord::microns_to_dbu 2.0]}]
  $root_buffer setPlacementStatus PLACED
  set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
  set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
  set tile [ord::microns_to_dbu $tile_size]

  set tiles {}
  foreach iterm $pins {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" $iterm
  }

  set leaves {}
  set index 0
  dict for {key members} $tiles {
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set net [odb::dbNet_create $block "${prefix}_tile_$index"]
    set buffer [odb::dbInst_create $block $leaf_master "${prefix}_tile_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $members {
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend leaves [list $buffer $x $y]
    incr index
  }

  set leaves [lsort -integer -index 1 $leaves]
  set groups 0
  for {set first 0} {$first < [llength $leaves]} {incr first $group_size} {
    set members [lrange $leaves $first [expr {$first + $group_size - 1}]]
    set x 0
    set y 0
    foreach leaf $members {
      incr x [lindex $leaf 1]
      incr y [lindex $leaf 2]
    }
    set net [odb::dbNet_create $block "${prefix}_trunk_$groups"]
    set driver [odb::dbInst_create $block $trunk_master "${prefix}_trunk_buffer_$groups"]
    $driver setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $net
    [$driver findITerm A] connect $root
    foreach leaf $members {
      [[lindex $leaf 0] findITerm A] connect $net
    }
    incr groups
  }
  puts "scan chains: $port_name drives a root buffer, $groups trunk buffers and $index tile buffers"
}

# scan_en tree
# scan_en reaches every scan flop's SE and the partitions' scan_en pins, and is held at
# 0 in mission mode. the stitch left the flops' SE pins free.
proc build_scan_enable_tree {tile_size group_size} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm SE]
      if {[$iterm getNet] ne "NULL"} {
        error "scan chains: [$inst getName]/SE is already connected"
      }
      lappend pins $iterm
    }
  }
  build_port_tree scan_en $pins scan_enable $tile_size $group_size
}

# scan_mode tree
# scan_mode reaches the reset synchronizers' bypass, the clock gates' test enables and
# the partitions' scan_mode pins, and is held at 0 in mission mode. the repairs leave a
# constant net alone, so its slew is set here by design.
proc build_scan_mode_tree {tile_size group_size} {
  set pins {}
  foreach iterm [[port_net scan_mode] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  build_port_tree scan_mode $pins scan_mode $tile_size $group_size
}

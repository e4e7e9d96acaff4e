# joins between the top's M7 straps and each partition's M6 strap pins, by net
# a join is a crossing of a partition's M6 pin shape with an M7 strap of the same net
# over the partition. each is counted as joined when a V6 via of that net lies
# inside the crossing.
read_db $::env(JOINS_ODB)

# a master's box as placed, for the orientations that a partition may take
proc placed_box {inst x0 y0 x1 y1} {
  set area [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set xs [list [expr {[$area xMin] + $x0}] [expr {[$area xMin] + $x1}]]; set ys [list [expr {[$area yMin] + $y0}] [expr {[$area yMin] + $y1}]] }
    MX { set xs [list [expr {[$area xMin] + $x0}] [expr {[$area xMin] + $x1}]]; set ys [list [expr {[$area yMax] - $y1}] [expr {[$area yMax] - $y0}]] }
    MY { set xs [list [expr {[$area xMax] - $x1}] [expr {[$area xMax] - $x0}]]; set ys [list [expr {[$area yMin] + $y0}] [expr {[$area yMin] + $y1}]] }
    R180 { set xs [list [expr {[$area xMax] - $x1}] [expr {[$area xMax] - $x0}]]; set ys [list [expr {[$area yMax] - $y1}] [expr {[$area yMax] - $y0}]] }
    default { error "joins: [$inst getName] is placed [$inst getOrient]" }
  }
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
}
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "rpe_engine"} {
    continue
  }
  set area [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # the partition's M6 pin shapes of this net, placed
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach geometry [[$iterm getMTerm] getMPins] {
        foreach box [$geometry getGeometry] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend pins [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }

    # the top's M7 straps and V6 vias of this net over the partition
    set straps {}
    set vias {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M6"} {
            lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }

    set crossings 0
    set joined 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set x0 [expr {max($px0, $sx0)}]
        set x1 [expr {min($px1, $sx1)}]
        set y0 [expr {max($py0, $sy0)}]
        set y1 [expr {min($py1, $sy1)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
          continue
        }
        incr crossings
        foreach via $vias {
          lassign $via vx0 vy0 vx1 vy1
          set cx [expr {($vx0 + $vx1) / 2}]
          set cy [expr {($vy0 + $vy1) / 2}]
          if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            incr joined
            break
          }
        }
      }
    }
    puts [format "joins %s %s M6 pins %d M7 straps %d crossings %d joined %d" [$inst getName] $net_name [llength $pins] [llength $straps] $crossings $joined]
  }
}

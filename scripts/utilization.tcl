foreach lef $::env(UTIL_LEF) {
  read_lef $lef
}
read_def $::env(UTIL_DEF)

set block [ord::get_db_block]
proc area {box} {
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# standard cells without taps, fillers and decaps, which are CORE_WELLTAP and CORE_SPACER
set cell_area 0.0
set cells 0
set physical_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $size}]
    incr cells
  } else {
    set physical_area [expr {$physical_area + $size}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

# rows less whatever macro or halo still lies over them
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend blocked [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
      [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
  }
}
set row_area 0.0
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [area $box]}]
  set spans {}
  foreach keep $blocked {
    lassign $keep x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
    }
  }
  set covered 0
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr {max($x0, $reach)}]
    if {$x1 > $x0} {
      incr covered [expr {$x1 - $x0}]
      set reach $x1
    }
  }
  set free [expr {[$box dx] - $covered}]
  set free_area [expr {$free_area + [ord::dbu_to_microns $free] * [ord::dbu_to_microns [$box dy]]}]
}

puts "core_area_um2\t[format %.2f [area [$block getCoreArea]]]"
puts "macro_area_um2\t[format %.2f $macro_area]"
puts "row_area_um2\t[format %.2f $row_area]"
puts "free_area_um2\t[format %.2f $free_area]"
puts "cells\t$cells"
puts "cell_area_um2\t[format %.2f $cell_area]"
puts "tap_fill_area_um2\t[format %.2f $physical_area]"
puts "unplaced\t$unplaced"

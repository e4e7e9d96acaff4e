# the supply grid reaches past the outline: the rails of the first and last rows are centred
# on the edge, and the via stacks on them stand up to 23 nm beyond it. the abstract writer's
# obstructions are cut back to the outline to keep the edge pins open, so each supply shape
# past the edge is added back as an obstruction of its own layer, and a router above keeps
# its spacing from it.
proc add_overhang_obstructions {text} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outside [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set shapes {}
        if {[$box isVia]} {
          foreach shape [$box getViaBoxes] {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } else {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          set parts {}
          if {$y2 > [$die yMax]} { lappend parts [list $x1 [$die yMax] $x2 $y2] }
          if {$y1 < [$die yMin]} { lappend parts [list $x1 $y1 $x2 [$die yMin]] }
          if {$x2 > [$die xMax]} { lappend parts [list [$die xMax] $y1 $x2 $y2] }
          if {$x1 < [$die xMin]} { lappend parts [list $x1 $y1 [$die xMin] $y2] }
          foreach part $parts {
            dict set outside $layer $part 1
          }
        }
      }
    }
  }

  set added {}
  set count 0
  foreach layer [lsort [dict keys $outside]] {
    lappend added "    LAYER $layer ;"
    foreach part [lsort [dict keys [dict get $outside $layer]]] {
      lappend added [format "     RECT  %s ;" [join [lmap value $part {format %.3f [expr {double($value) / $dbu}]}] " "]]
      incr count
    }
  }
  if {$count == 0} {
    error "no supply shape found past the outline, where the rails of the edge rows must reach"
  }
  set start [string first "\n  OBS" $text]
  set end [string first "\n  END" $text $start]
  puts "$count supply shapes past the outline kept as obstructions"
  return [string replace $text $end $end "\n[join $added "\n"]\n"]
}

# gcell edges of a congestion report, over three quarters of their tracks and short of them
# the router reports an edge when its usage passes the capacity that it was given,
# three quarters of the tracks rounded down, so an edge has at least capacity / 0.75
# tracks, rounded up, and is short only where its usage passes that
proc count_overflow {path} {
  set over 0
  set short 0
  if {[file exists $path]} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set edges [regexp -all -inline {capacity:([0-9]+) usage:([0-9]+)} $text]
    if {[regexp -all {violation type:} $text] != [llength $edges] / 3} {
      error "overflow: $path has edges without capacity and usage"
    }
    foreach {all capacity usage} $edges {
      incr over
      if {$usage > int(ceil($capacity / 0.75))} {
        incr short
      }
    }
  }
  return [list $over $short]
}

# arguments: the slow, typical and fast timing views of one partition
lassign $argv slow typical fast
set misses 0

proc figure {name value verdict {target ""}} {
  global misses
  puts [format "  %-44s %-20s %s" $name $value "[expr {$verdict ? "ok" : "MISS"}] $target"]
  if {!$verdict} {
    incr misses
  }
}

proc read_view {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# clock-to-output: the median of the first cell_rise entry over every rising_edge arc
proc clock_to_output {text} {
  set delays {}
  foreach {match values} [regexp -all -inline {timing_type : rising_edge;[^\}]*?cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)[,"]} $text] {
    lappend delays $values
  }
  if {[llength $delays] == 0} {
    error "no clock-to-output arc found"
  }
  set delays [lsort -real $delays]
  return [lindex $delays [expr {[llength $delays] / 2}]]
}

# insertion delay of the clock pin, which the top's tree balances against
proc insertion_delay {text kind} {
  set pattern [string map [list @KIND@ $kind] {timing_type : @KIND@_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)[,"]}]
  if {![regexp $pattern $text -> value]} {
    error "no $kind insertion delay found"
  }
  return $value
}

puts "timing views: $slow, $typical, $fast"
foreach corner {slow typical fast} {
  set text [read_view [set $corner]]
  set delay($corner) [clock_to_output $text]
  set late [insertion_delay $text max]
  set early [insertion_delay $text min]
  figure "$corner clock-to-output (ps)" $delay($corner) 1
  figure "$corner insertion delay (ps)" "$early to $late" [expr {$early > 0 && $late >= $early}] "(stated, above 0)"
}
figure "corners in order" "$delay(fast) < $delay(typical) < $delay(slow)" \
  [expr {$delay(fast) < $delay(typical) && $delay(typical) < $delay(slow) && $delay(fast) <= 0.8 * $delay(slow)}] \
  "(fast at most 80% of slow)"

if {$misses > 0} {
  puts "timing views: $misses misses"
  exit 1
}
puts "timing views: pass"

# clip_abstract.tcl ABSTRACT COPY: the partition's abstract with its obstructions cut
# back to its outline
lassign $argv source copy
set channel [open $source]
set text [read $channel]
close $channel
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  error "clip: $source has no SIZE"
}
set start [string first "\n  OBS" $text]
if {$start < 0} {
  error "clip: $source has no obstructions"
}
set end [string first "\n  END" $text $start]

set clipped 0
set lines {}
foreach line [split [string range $text $start $end] "\n"] {
  if {[regexp {^(\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set box [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    if {$box ne [list $x1 $y1 $x2 $y2]} {
      incr clipped
    }
    set line "$head[join $box { }]$tail"
  }
  lappend lines $line
}
set channel [open $copy w]
puts -nonewline $channel [string replace $text $start $end [join $lines "\n"]]
close $channel
puts "clip: $clipped obstructions of $source cut back to $width x $height"

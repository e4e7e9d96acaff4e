# ports that meet logic directly
# an input counts as bare if any of its loads is not a buffer, an output if its driver
# is not one
proc bare_ports {skip} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend bare $bterm
          break
        }
      }
    }
  }
  return $bare
}

# a buffer at the pin of each bare port
# the cells stay on the port's side of the net, and the other side gets a new net. a
# later round names its cells and nets by a tag of its own.
proc buffer_bare_ports {skip master {tag port}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set count 0
  foreach bterm [bare_ports $skip] {
    set port [$bterm getNet]
    set name [regsub -all {[][]} [$bterm getName] _]
    set inner [odb::dbNet_create $block "${name}${tag}"]
    set buffer [odb::dbInst_create $block $buffer_master "${tag}_buffer_$count"]
    foreach iterm [$port getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $port
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "ports: $count bare ports buffered"
}

# every port but the clocks must have its buffer
proc check_port_buffers {skip path} {
  set bare [lmap bterm [bare_ports $skip] {$bterm getName}]
  set channel [open $path w]
  puts $channel "ports without a buffer: [llength $bare]"
  foreach name $bare {
    puts $channel $name
  }
  close $channel
  if {[llength $bare] > 0} {
    error "ports: [llength $bare] ports meet logic without a buffer, such as [lrange $bare 0 9]"
  }
}

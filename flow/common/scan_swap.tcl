set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# the plain flops have only QN, as have their scan twins, so the swap keeps every
# register's polarity and equivalence needs only scan_en held at 0.
set twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en net"
}

set swapped 0
set kept_plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^([A-Z]+[A-Za-z0-9]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> base flavour]} {
    continue
  }
  if {[dict exists $twins $base]} {
    set twin [$db findMaster [dict get $twins $base]_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan swap: no library holds the twin of $name"
    }
    # the twin has two more pins, so the flop is made again under its own name
    set instance_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    # scan inputs stay on scan_en until the chains are stitched by location
    foreach pin {SE SI} {
      [$inst findITerm $pin] connect $scan_enable
    }
    incr swapped
  } elseif {[string match DFFASRHQN* $base]} {
    # no scan flop has an asynchronous reset, and only the reset synchronizers use one
    lappend kept_plain [$inst getName]
  } elseif {[string match DFF* $base] || [string match DH* $base] || [string match DL* $base]} {
    error "scan swap: [$inst getName] ($name) has no scan twin"
  }
}

puts "scan swap: $swapped flops replaced by their scan twins, [llength $kept_plain] left plain"
foreach name [lsort $kept_plain] {
  puts "  plain: $name"
}

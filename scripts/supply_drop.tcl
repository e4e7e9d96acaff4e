# static drop of the top's own cells, fed from the bump pads
# the partitions draw nothing here, since their timing models carry no power, so this
# gives the top's own cells' share of the drop, which the sign-off's analysis of the
# whole block, partitions included, does not separate.
set corners typical
source flow/common/libraries.tcl
read_db $::env(DROP_ODB)
source $platform/setRC.tcl

# the platform gives M8 and M9 no resistance, so each takes M7's 0.401 ohm a square,
# here at its own minimum width of 0.04 um
set_layer_rc -layer M8 -resistance 1.0025E-02
set_layer_rc -layer M9 -resistance 1.0025E-02
read_sdc $::env(DROP_SDC)
set_propagated_clock [all_clocks]

set limit $::env(DROP_LIMIT_PCT)
set volts 0.7
set worst_overall 0.0
set faults {}
foreach {net level} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $level
}
foreach {net level} {VDD 0.7 VSS 0.0} {
  set voltages $::env(DROP_WORK)/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $::env(DROP_WORK)/$net.vsrc -voltage_file $voltages

  # worst pin of the top's own cells
  set channel [open $voltages]
  gets $channel
  set worst 0.0
  set where ""
  set pins 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {[regexp {^u_engine_[0-9]$} $inst]} {
      continue
    }
    incr pins
    set drop [expr {abs($level - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $channel
  if {$pins == 0} {
    error "supply drop: $voltages lists no pin of the top's cells"
  }
  set percent [expr {100.0 * $worst / $volts}]
  puts [format "supply drop: %s %.2f%% (%.1f mV) at %s over %d pins" $net $percent [expr {1000.0 * $worst}] $where $pins]
  if {$percent > $limit} {
    lappend faults [format "%s drops %.2f%% at %s, over %s%%" $net $percent $where $limit]
  }
}
if {[llength $faults] > 0} {
  puts "CHECK FAIL supply_drop: [join $faults {; }]"
  exit 1
}
puts "CHECK PASS supply_drop"

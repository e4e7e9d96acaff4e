set top $env(SYNTH_TOP)
set output $env(SYNTH_OUTPUT)
file mkdir $output

# slow corner libraries, macros last because the first library sets the units
set_thread_count $env(SYNTH_THREADS)
foreach library $env(SYNTH_LIBERTY) {
    read_liberty $library
}
foreach library $env(SYNTH_MACRO_LIBERTY) {
    read_liberty $library
}

# restricted cell list, then what synthesis must leave to later steps
set channel [open $env(SYNTH_DONT_USE)]
set barred [split [string trim [read $channel]] \n]
close $channel
if {![llength $barred]} {
    error "the restricted cell list $env(SYNTH_DONT_USE) is empty"
}
set_dont_use $barred

# Registers map to DFFHQNx1 to x3 alone, whose scan twins SDFHx1 to x3 keep the QN
# polarity when the layout swaps them in. DFFHQx4 has no twin, and the asynchronous
# DFFASRHQNx1 is left only where the RTL asks for an asynchronous reset.
set_dont_use -quiet {SDF* DFFHQx4* DFFLQ* DH* DL*}
if {!$env(SYNTH_ASYNC_FLOPS)} {
    set_dont_use -quiet {DFFASRHQN*}
}

# registers as written, each holding its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

set blackboxes {}
foreach module $env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes $env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)


synthesize -effort high -stages $output/stages -removed $output/removed.txt

write_netlist $output/$top.v
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 > $output/paths.txt
report_self_check > $output/self_check.txt

# cell counts by threshold flavour, for the SLVT share
set counts {R 0 L 0 SL 0 macro 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macro
    } else {
        dict incr counts other
    }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

# worst slack by the layout estimate, and by ideal clocks without buffering
set channel [open $output/estimate.txt]
set slacks [lmap {match value} [regexp -all -inline {slack (-?[0-9.]+)} [read $channel]] { set value }]
close $channel
if {![llength $slacks]} {
    error "the estimate names no path"
}

set channel [open $output/summary.txt w]
puts $channel "standard_cells $standard"
puts $channel "macros [dict get $counts macro]"
puts $channel "other_instances [dict get $counts other]"
puts $channel "rvt_cells [dict get $counts R]"
puts $channel "lvt_cells [dict get $counts L]"
puts $channel "slvt_cells [dict get $counts SL]"
puts $channel [format "slvt_share_pct %.1f" [expr {$standard ? 100.0 * [dict get $counts SL] / $standard : 0}]]
puts $channel [format "estimate_slack_ps %.1f" [lindex [lsort -real $slacks] 0]]
puts $channel [format "ideal_clock_slack_ps %.1f" [worst_slack -max]]
close $channel

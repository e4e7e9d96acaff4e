create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]

# the chip divides clk by two for lite_clk in the same divider, rising edges aligned,
# so paths between the two are timed as synchronous. lite_clk thus runs at 450 MHz in
# this grade, and a chip whose register bus must stay at 400 MHz takes the 800 MHz grade.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]
set_clock_uncertainty -setup 80 [get_clocks lite_clk]

# pt_clk is asynchronous to both, and no path joins its registers to theirs, so it
# needs no clock group
create_clock -name pt_clk -period 1000 [get_ports pt_clk]
set_clock_uncertainty -setup 30 [get_clocks pt_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# the chip aligns clk and lite_clk only at the block's ports, where their edges may
# differ by up to 20 ps, so paths between them carry 20 ps more than the capturing
# clock's own uncertainty
set_clock_uncertainty -setup 100 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 28 -from [get_clocks lite_clk] -to [get_clocks clk]

# mission mode holds the scan multiplexers, clock gate test enables and reset bypasses off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

proc port_budget {clock delay patterns} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# scan chains 0 to 17 are on clk, 18 on lite_clk, 19 and 20 on pt_clk
set chains {clk {scan_en scan_mode} lite_clk {} pt_clk {}}
for {set chain 0} {$chain <= 20} {incr chain} {
    set clock [expr {$chain < 18 ? "clk" : $chain == 18 ? "lite_clk" : "pt_clk"}]
    dict lappend chains $clock "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# ingress and alerts
port_budget clk 500 {s_axis_*}
port_budget clk 550 {m_axis_*}

# register access
port_budget lite_clk 1100 {s_axil_*}

# pass-through
port_budget pt_clk 450 {pt_in* pt_out*}

# scan ports sit on the south edge, and in mission mode each takes 450 ps on its chain's
# clock. the partitions' chain ends reach them across half the die.
port_budget clk 450 [dict get $chains clk]
port_budget lite_clk 450 [dict get $chains lite_clk]
port_budget pt_clk 450 [dict get $chains pt_clk]

# rst_n and lite_rst_n are asynchronous and each meets its own two-flop synchronizer,
# so their paths get a bound on delay instead of a clock, and no hold check
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the header table SRAMs have a typical view only, so their arcs carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

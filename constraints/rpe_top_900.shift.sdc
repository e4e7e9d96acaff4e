# in shift every clock runs at 10 ns from its own port, so lite_clk is no divided clock here
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
create_clock -name pt_clk -period 10000 [get_ports pt_clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 80 [get_clocks lite_clk]
set_clock_uncertainty -setup 30 [get_clocks pt_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode selects the scan inputs of every flop, forces the clock gates on and
# bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# tester budget at 100 MHz, every port on the clock of the registers behind it
port_budget clk 4000 [concat s_axis_* m_axis_* [dict get $chains clk]]
port_budget lite_clk 4000 [concat s_axil_* [dict get $chains lite_clk]]
port_budget pt_clk 4000 [concat pt_in* pt_out* [dict get $chains pt_clk]]

# rst_n and lite_rst_n are asynchronous, and in shift they reach the registers through
# the synchronizer bypass, so their paths get a bound on delay and no hold check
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

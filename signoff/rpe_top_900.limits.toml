# block top of the 900 MHz grade with the four scan engines hardened
kind = "block"
kit = "asap7"

# planned size of the top's own logic, corrected from the first synthesis
# (estimate 18,000; 26,421 to 26,581 synthesized)
cells = 27000

[limits]
# 3% per rail in all, shared with the engine's 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# reset pins are the only asynchronous inputs
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "pt_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "lite_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "pt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets as in the 800 MHz grade, because the paths outside the block do not
# get faster with its clock

# ingress
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# alerts
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# configuration, on the divided clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# pass-through
[[timing.port]]
name = ["pt_in*", "pt_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# scan shift at 10 ns, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outside drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_scan_bytes_per_cycle"
min = 4.0

[[goal]]
figure = "bench_decision_cycles"
max = 16.0

# die outline fixed at RTL freeze (530.928 x 241.92 um), derived in the specification
[[goal]]
figure = "die_area_um2"
max = 128443.0

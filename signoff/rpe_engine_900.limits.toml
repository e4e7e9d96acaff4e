# scan engine partition of the 900 MHz grade, four copies in rpe_top_900
kind = "block"
kit = "asap7"

# planned size of one engine at GROUPS = 8, corrected from the first synthesis
# (estimate 25,000; 17,592 to 18,108 synthesized)
cells = 18000

[limits]
# 3% per rail in all, shared with the top's 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

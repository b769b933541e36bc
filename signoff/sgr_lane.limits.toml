# sgr_lane: the lane partition, hardened once and placed four times.
# Its port budgets follow from the top's and stand in the partition's own configuration.
kind = "block"
kit = "asap7"
cells = 38000                 # twice the planned 19,000 cells a lane

[limits]
ir_drop_pct = 1.0             # the lane's share of the 3% a rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.88889           # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 5.1194            # 195.3125 MHz + 100 ppm
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

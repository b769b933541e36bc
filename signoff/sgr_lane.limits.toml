# sgr_lane: the lane partition, hardened once and placed four times.
# Its port budgets follow from the top's and stand in the partition's own configuration.
kind = "block"
kit = "asap7"
cells = 21000                 # twice the corrected plan of 10,500 cells a lane, at LANE_DEPTH 14

[limits]
ir_drop_pct = 0.5             # the lane's share of the 3% a rail; the top has 2.5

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

# outline fixed at RTL freeze: 50.6 x 84.5 um, 1:1.7 at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 4300.0

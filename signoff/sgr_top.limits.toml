# sgr_top: the top level, with four sgr_lane partitions and 12 SRAMs.
kind = "block"
kit = "asap7"
cells = 110000                # twice the top's own corrected plan of 55,000 cells

[limits]
ir_drop_pct = 2.5             # the top's share of the 3% a rail; each lane has 0.5

[routing]
top_layer = "M7"              # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.5 }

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

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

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

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.240]

# lane data, launched by the SerDes with its recovered clock
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.4, 2.3]
against = "pin"

# orders in and resends out, next to the TX MAC
[[timing.port]]
name = ["ord_*", "rsd_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# host DMA, across the die
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput and latency, the largest over the testbench runs that print them
[[goal]]
figure = "bench_max_inbound_interval_cycles"
max = 7.0

[[goal]]
figure = "bench_max_order_interval_cycles"
max = 7.0

[[goal]]
figure = "bench_max_close_latency_cycles"
max = 10.0

# outline fixed at RTL freeze: 270 x 296 um
[[goal]]
figure = "die_area_um2"
max = 79920.0

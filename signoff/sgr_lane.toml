# sgr_lane implementation
include = "signoff/sgr_lane.limits.toml"
design = "designs/sgr_lane.json"

[files]
synth = "build/flow/sgr_lane/results/asap7/sgr_lane/base/1_2_yosys.v"
odb = "build/flow/sgr_lane/results/asap7/sgr_lane/base/6_final.odb"
gds = "build/flow/sgr_lane/results/asap7/sgr_lane/base/6_final.gds"

# The top's SRAMs, which the lane's bench runs in place
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/sgr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgr_lane.shift.sdc"]

# Lane data, launched by the SerDes with its recovered clock
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.4, 2.3]
against = "pin"

# Pop and reset from the top's merge and reset registers
[[timing.port]]
name = ["core_reset", "lane_pop"]
modes = ["func"]
input_ns = [0.0, 0.35]

# Head word and status to the top's merge registers
[[timing.port]]
name = ["lane_word*", "lane_valid", "lane_status*"]
modes = ["func"]
output_ns = [0.0, 0.54]

# Every port in scan shift, the top's 3.0 ns and its wires
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_write.wr_gray", "u_write.wr_position[2]", "u_read.rd_gray", "u_read.rd_position[2]", "u_block_lock.block_lock", "u_marker_lock.marker_lock", "u_marker_lock.logical_lane", "u_status.bip_toggle", "u_status.reset_toggle", "u_reset.u_ptr_reset_pending.q"]
reason = "Gray pointers of the lane buffer (synthesis merges each top bit with the binary position's), lock levels and event toggles, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_entries.g_entry[*].entry_q"]
to = ["u_read.lane_word"]
reason = "an entry is read into the head register only after the write pointer that covers it has passed its synchronizer, so it has been held for two core_clk cycles"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_reset"]
to = ["u_reset.u_release_meta.q", "u_reset.u_ptr_reset_pending.q"]
reason = "the pointer reset flag is cleared asynchronously while rx_rst_n and core_reset are both asserted and set again two rx_clk edges after either is released, through its first flop (release_meta); the flag holds itself set, so it is a state and not a synchronizer stage, and its value reaches the core side only through u_read.u_pending_sync (the lane unit test and the bench's powerup run cover both power-up orders)"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "rx_rst_n is released through the rx_clk reset synchronizer"

# Directed run on the sign-off bench, with vectors of its own
[[extra_bench]]
top = "sgr_top_tb"
files = [
    "rtl/common/sgr_sram.sv",
    "rtl/order/*.sv",
    "rtl/top/*.sv",
    "tb/sgr_tb_pkg.sv",
    "tb/sgr_tb_lane_tx.sv",
    "tb/sgr_tb_order_source.sv",
    "tb/sgr_tb_host_monitor.sv",
    "tb/sgr_tb_resend_monitor.sv",
    "tb/sgr_tb_ring_master.sv",
    "tb/sgr_top_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=relock +vectors=tests/cases/coverage"]

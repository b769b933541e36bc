# sgr_top implementation
include = "signoff/sgr_top.limits.toml"
design = "designs/sgr_top.json"

# The flat top holds about 125,000 cells with its four lanes, ten times the
# lane, so every tool gets four times its time-out
patience = 4

# The lane's views: the routed lane's, or the placed lane's for CI's early check
[vars]
lane_views = "build/flow/sgr_lane/views"

[files]
synth = "build/flow/sgr_top/results/asap7/sgr_top/base/1_2_yosys.v"
odb = "build/flow/sgr_top/results/asap7/sgr_top/base/6_final.odb"
gds = "build/flow/sgr_top/results/asap7/sgr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgr_top.shift.sdc"]

# The lane, hardened once and placed four times
[[macro]]
name = "sgr_lane"
lef = "$lane_views/sgr_lane.lef"
gds = "build/flow/sgr_lane/results/asap7/sgr_lane/base/6_final.gds"
lib = { slow = "$lane_views/sgr_lane_slow.lib", typical = "$lane_views/sgr_lane_typical.lib", fast = "$lane_views/sgr_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"

# Scan flops and the top's own chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the top's chains stitched after global placement"

# Constant first keep bit
[[allow]]
what = "constant_output"
names = ["host_tkeep[0]"]
reason = "byte enables on every stream are contiguous from byte 0, so the first keep bit of every host beat is 1 and synthesis ties host_tkeep[0] high"

# Unused first keep bit
[[allow]]
what = "unread_input"
names = ["ord_tkeep[0]"]
reason = "byte enables on every stream are contiguous from byte 0, so ord_tkeep[0] is 1 on every beat. The ingest takes a beat's last byte from its highest keep bit and uses byte 0 when no other bit is set, so it never needs bit 0"

# Handshake toggles and levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.apply_toggle", "u_ring_node.sweep_toggle", "u_ring_node.snapshot_toggle", "u_ring_node.pair_clear_done", "u_ring_reset.reset", "u_config.apply_ack", "u_config.sweep_ack", "u_config.snapshot_ack", "u_config.pair_clear", "u_config.sweep_busy_q", "u_config.held_valid"]
to = ["u_config.u_sync.sync_meta", "u_ring_node.u_sync.sync_meta"]
reason = "the ring node's request toggles and joint-reset answer, the acknowledgement toggles and joint-reset clear request of u_config, the registered sweep busy flag, the held copy's valid mark and the ring's reset level are flop outputs, each into its own bit of the other side's two-flop synchronizer (u_config.u_sync on core_clk, u_ring_node.u_sync on ring_clk)"

# Configuration shadows at apply
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_shadow_key[*].key_q", "u_ring_node.shadow_seed", "u_ring_node.shadow_trim", "u_ring_node.key_written"]
to = ["u_config.session_keys", "u_config.working_seed", "u_config.time_now", "u_config.key_clear"]
reason = "outside ring reset the ring node writes the shadows and sets key_written only while the apply toggle equals its synchronized acknowledgement, and the CONTROL write that flips the toggle is a later packet. They are therefore held from at least five ring_clk cycles before the toggle changes until the acknowledgement is back through u_ring_node.u_sync. The core takes them only in the apply_fire cycle, which follows from the toggle's stage in u_config.u_sync: the keys and the seed through the apply clock gate, the trim and key_written through apply_fire's select. apply_ack changes in that same cycle"

# Held snapshot copy to the ring
[[crossing]]
scheme = "qualified"
from = ["u_config.held_count", "u_config.held_base", "u_config.held_status"]
to = ["u_ring_node.ring_out_data"]
reason = "the held copy is loaded only in the snapshot_fire cycle, which lies inside the ring node's snapshot busy window (the snapshot toggle differs from its synchronized acknowledgement), and core reset does not load it. The ring node takes a read of the copy only when, at the packet header, no snapshot has been busy for a cycle and the synchronized valid mark (u_config.held_valid through u_ring_node.u_sync) is set, and masks it to 0 otherwise; no snapshot can start during a read, since the CONTROL write that starts one is a later packet"

# Core and ring reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each pin is asserted asynchronously and released through a reset synchronizer on its own clock, two flops with asynchronous set (u_core_reset.u_sync on core_clk, u_ring_reset on ring_clk)"

# Lane reset pins
[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "inside each hardened lane rx_rst_n is released through the rx_clk reset synchronizer u_reset.u_rx_reset_sync. Together with core_reset it also clears the pointer reset flag asynchronously (u_reset.u_release_meta and u_reset.u_ptr_reset_pending), which is set again on the second rx_clk edge after release. The lane's own configuration lists both crossings, and the top sees the lane only as a macro"

# Core reset into the lanes
[[crossing]]
scheme = "other"
from = ["u_core_reset.unit_reset"]
to = ["u_lane*.core_reset"]
reason = "the lanes' core_reset comes from a core_clk leaf register of u_core_reset and is a synchronous reset of each lane's core_clk side. Its only path to rx_clk is the asynchronous clear of the pointer reset flag while rx_rst_n is also low (u_reset.pending_clear), which is released through two rx_clk flops (u_reset.u_release_meta, then u_reset.u_ptr_reset_pending). The lane's Liberty gives it as a check against rx_clk, and the lane's own configuration lists it as scheme other"

# Directed runs on the sign-off bench, with vectors of their own
[[extra_bench]]
top = "sgr_top_tb"
files = [
    "tb/sgr_tb_pkg.sv",
    "tb/sgr_tb_lane_tx.sv",
    "tb/sgr_tb_order_source.sv",
    "tb/sgr_tb_host_monitor.sv",
    "tb/sgr_tb_resend_monitor.sv",
    "tb/sgr_tb_ring_master.sv",
    "tb/sgr_top_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
    "+test=relock +vectors=tests/cases/coverage",
    "+test=directed +vectors=tests/cases/coverage",
]

# Code that no input reaches
[[coverage.exclude]]
module = "sgr_replay"
text = ["default: begin"]
reason = "the replay engine's state takes only IDLE, READ and SEND: reset loads IDLE and no assignment gives the fourth code, so the default arm of its case never runs"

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

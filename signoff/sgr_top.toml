# sgr_top implementation
include = "signoff/sgr_top.limits.toml"
design = "designs/sgr_top.json"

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
lef = "build/flow/sgr_lane/views/sgr_lane.lef"
gds = "build/flow/sgr_lane/results/asap7/sgr_lane/base/6_final.gds"
lib = { slow = "build/flow/sgr_lane/views/sgr_lane_slow.lib", typical = "build/flow/sgr_lane/views/sgr_lane_typical.lib", fast = "build/flow/sgr_lane/views/sgr_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"

# Scan flops and the top's own chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the top's chains stitched after global placement"

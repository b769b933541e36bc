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

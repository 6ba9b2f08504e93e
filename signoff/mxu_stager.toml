# epazote-mxu stager partition: implementation
include = "signoff/mxu_stager.limits.toml"
design = "designs/mxu_stager.json"

# Flow results, moved by -D flow_build=FOLDER
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/mxu_stager/1_2_yosys.v"
odb = "$flow_build/mxu_stager/6_final.odb"
gds = "$flow_build/mxu_stager/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mxu_stager.func.sdc", "constraints/partition_clock_driver.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_stager.shift.sdc", "constraints/partition_clock_driver.sdc"]

# Scan
# The flow swaps every flop for a scan flop and stitches the chains after the clock tree.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after clock tree synthesis"

# Operand SRAMs
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# Port budgets. The L2 ports pass through the top to its pins: 550 ps in and
# 500 ps out there, plus 70 ps of the top's route and 20 ps of its pin gate.
[[timing.port]]
name = ["l2r_*", "l2w_*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [-0.03, 0.59]

# Quadrant and sequencer hops give each side 300 ps of the cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.67]
output_ns = [-0.03, 0.67]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [-0.03, 3.0]

[[timing.port]]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

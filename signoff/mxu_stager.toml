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

# Address bits below 32 bytes
[[allow]]
what = "unread_input"
names = ["ld_addr[0]", "ld_addr[1]", "ld_addr[2]", "ld_addr[3]", "ld_addr[4]",
         "st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]"]
reason = "The sequencer drops a tile load with any of address bits 5 to 0 set and a slice command with any of bits 4 to 0 set, as the Commands section of the Interface page states. Every issued address is therefore a multiple of 32 bytes, and the stager registers only bits 47 to 5."

[[allow]]
what = "constant_output"
names = ["l2r_req_addr[0]", "l2r_req_addr[1]", "l2r_req_addr[2]", "l2r_req_addr[3]", "l2r_req_addr[4]"]
reason = "The stager keeps read addresses in 32-byte units, so bits 4 to 0 of a request are tied low. The L2 ignores bits 5 to 0 of a read address, and the mask selects the half of the line."

[[allow]]
what = "constant_output"
names = ["l2w_addr[0]", "l2w_addr[1]", "l2w_addr[2]", "l2w_addr[3]", "l2w_addr[4]"]
reason = "A slice store writes one 32-byte aligned half of a line, so bits 4 to 0 of the write address are always 0, as the Ports section of the Interface page states."

# Registers that synthesis regroups
[[retimed]]
registers = ["u_compute.queue_head*", "u_writer_a.drain_pointer", "u_writer_b.drain_pointer", "u_read.entry_line*"]
reason = "Synthesis folds the MMA queue's head pointer and each writer's drain pointer into the read ports of the arrays they index and rebuilds them as unnamed copies. It also stores the load queue's line counters as two 6-bit words, so these registers lose their RTL names."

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

include = "signoff/lane_bank.limits.toml"
design = "designs/lane_bank.json"

[vars]
# The delivered partition is the ECO's result (make lane_bank-eco); the partition before it is build/lane_bank/final.
layout = "build/lane_bank/eco/final"

[files]
synth = "build/lane_bank/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_bank_func.sdc"]
vars = { HOLD_TEST_PINS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/lane_bank_shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["model/sram/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after placement, and the clock gates' test enables are joined to test_mode then"

[[retimed]]
registers = ["u_lane.active_down_last[0]", "u_lane.active_down_last[1]", "u_lane.active_up_last[0]", "u_lane.active_up_last[1]", "u_lane.u_mac.feed_valid[1]", "u_lane.u_mac.feed_valid[2]", "u_lane.u_mac.feed_valid[3]", "u_lane.u_mac.product_valid[1]", "u_lane.u_mac.product_valid[2]", "u_lane.u_mac.product_valid[3]"]
reason = "sequential optimizations of synthesis that keep the function: the two low bits of active_down_last and active_up_last load 1 at every start and are never reset ({length, 2'b00} - 1), so Yosys's opt_dff ties them to 1; bits 1 to 3 of feed_valid load the same bit of take as bit 0 and are reset with it, so wreduce keeps bit 0 alone, and product_valid, which copies feed_valid, follows; every other register keeps its name (flow/common/synth.tcl)"


[frozen]
start = "build/lane_bank/final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
reason = "the ECO (flow/lane_bank/eco.tcl) only adds buffers and resizes cells on the finished partition, which keeps its ports, pins, outline, clock tree and the place of every cell; its route is redone whole"

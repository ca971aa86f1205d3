include = "signoff/cowes_gemv.limits.toml"
design = "designs/cowes_gemv_eco.json"
patience = 3

[vars]
views = "build/lane_bank/views"
partition = "build/lane_bank/eco/final"
layout = "build/cowes_gemv/fairness/final"
start = "build/cowes_gemv/final"

[files]
synth = "build/eco_fairness/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[frozen]
start = "$start.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_arb_cluster.g_bank*.u_arbiter.u_pointer.*"]
reason = "the fairness revision replaces only the logic of each bank's round-robin pointer (its flops stay), so the cells removed and added are the pointers' own; every other cell, the partitions, the pins and the clock tree stay as built"

[[mode]]
name = "func"
sdc = ["constraints/cowes_gemv_func.sdc"]
vars = { HOLD_TEST_PINS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/cowes_gemv_shift.sdc"]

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

[power]
# Points on every other M7 strap of each net, 20 um apart, stand for the chip's upper grid.
sources.VDD = [
  ["M7", 8.08, 10], ["M7", 28.08, 10], ["M7", 48.08, 10], ["M7", 68.08, 10], ["M7", 88.08, 10], ["M7", 108.08, 10], ["M7", 128.08, 10], ["M7", 148.08, 10], ["M7", 168.08, 10], ["M7", 188.08, 10], ["M7", 208.08, 10], ["M7", 228.08, 10], ["M7", 248.08, 10], ["M7", 268.08, 10], ["M7", 288.08, 10], ["M7", 308.08, 10], ["M7", 328.08, 10], ["M7", 348.08, 10], ["M7", 368.08, 10], ["M7", 388.08, 10], ["M7", 408.08, 10], ["M7", 428.08, 10], ["M7", 448.08, 10], ["M7", 468.08, 10], ["M7", 488.08, 10], ["M7", 508.08, 10], ["M7", 528.08, 10], ["M7", 548.08, 10], ["M7", 568.08, 10], ["M7", 588.08, 10], ["M7", 608.08, 10],
  ["M7", 8.08, 30], ["M7", 28.08, 30], ["M7", 48.08, 30], ["M7", 68.08, 30], ["M7", 88.08, 30], ["M7", 108.08, 30], ["M7", 128.08, 30], ["M7", 148.08, 30], ["M7", 168.08, 30], ["M7", 188.08, 30], ["M7", 208.08, 30], ["M7", 228.08, 30], ["M7", 248.08, 30], ["M7", 268.08, 30], ["M7", 288.08, 30], ["M7", 308.08, 30], ["M7", 328.08, 30], ["M7", 348.08, 30], ["M7", 368.08, 30], ["M7", 388.08, 30], ["M7", 408.08, 30], ["M7", 428.08, 30], ["M7", 448.08, 30], ["M7", 468.08, 30], ["M7", 488.08, 30], ["M7", 508.08, 30], ["M7", 528.08, 30], ["M7", 548.08, 30], ["M7", 568.08, 30], ["M7", 588.08, 30], ["M7", 608.08, 30],
  ["M7", 8.08, 50], ["M7", 28.08, 50], ["M7", 48.08, 50], ["M7", 68.08, 50], ["M7", 88.08, 50], ["M7", 108.08, 50], ["M7", 128.08, 50], ["M7", 148.08, 50], ["M7", 168.08, 50], ["M7", 188.08, 50], ["M7", 208.08, 50], ["M7", 228.08, 50], ["M7", 248.08, 50], ["M7", 268.08, 50], ["M7", 288.08, 50], ["M7", 308.08, 50], ["M7", 328.08, 50], ["M7", 348.08, 50], ["M7", 368.08, 50], ["M7", 388.08, 50], ["M7", 408.08, 50], ["M7", 428.08, 50], ["M7", 448.08, 50], ["M7", 468.08, 50], ["M7", 488.08, 50], ["M7", 508.08, 50], ["M7", 528.08, 50], ["M7", 548.08, 50], ["M7", 568.08, 50], ["M7", 588.08, 50], ["M7", 608.08, 50],
  ["M7", 8.08, 70], ["M7", 28.08, 70], ["M7", 48.08, 70], ["M7", 68.08, 70], ["M7", 88.08, 70], ["M7", 108.08, 70], ["M7", 128.08, 70], ["M7", 148.08, 70], ["M7", 168.08, 70], ["M7", 188.08, 70], ["M7", 208.08, 70], ["M7", 228.08, 70], ["M7", 248.08, 70], ["M7", 268.08, 70], ["M7", 288.08, 70], ["M7", 308.08, 70], ["M7", 328.08, 70], ["M7", 348.08, 70], ["M7", 368.08, 70], ["M7", 388.08, 70], ["M7", 408.08, 70], ["M7", 428.08, 70], ["M7", 448.08, 70], ["M7", 468.08, 70], ["M7", 488.08, 70], ["M7", 508.08, 70], ["M7", 528.08, 70], ["M7", 548.08, 70], ["M7", 568.08, 70], ["M7", 588.08, 70], ["M7", 608.08, 70],
  ["M7", 8.08, 90], ["M7", 28.08, 90], ["M7", 48.08, 90], ["M7", 68.08, 90], ["M7", 88.08, 90], ["M7", 108.08, 90], ["M7", 128.08, 90], ["M7", 148.08, 90], ["M7", 168.08, 90], ["M7", 188.08, 90], ["M7", 208.08, 90], ["M7", 228.08, 90], ["M7", 248.08, 90], ["M7", 268.08, 90], ["M7", 288.08, 90], ["M7", 308.08, 90], ["M7", 328.08, 90], ["M7", 348.08, 90], ["M7", 368.08, 90], ["M7", 388.08, 90], ["M7", 408.08, 90], ["M7", 428.08, 90], ["M7", 448.08, 90], ["M7", 468.08, 90], ["M7", 488.08, 90], ["M7", 508.08, 90], ["M7", 528.08, 90], ["M7", 548.08, 90], ["M7", 568.08, 90], ["M7", 588.08, 90], ["M7", 608.08, 90],
  ["M7", 8.08, 110], ["M7", 28.08, 110], ["M7", 48.08, 110], ["M7", 68.08, 110], ["M7", 88.08, 110], ["M7", 108.08, 110], ["M7", 128.08, 110], ["M7", 148.08, 110], ["M7", 168.08, 110], ["M7", 188.08, 110], ["M7", 208.08, 110], ["M7", 228.08, 110], ["M7", 248.08, 110], ["M7", 268.08, 110], ["M7", 288.08, 110], ["M7", 308.08, 110], ["M7", 328.08, 110], ["M7", 348.08, 110], ["M7", 368.08, 110], ["M7", 388.08, 110], ["M7", 408.08, 110], ["M7", 428.08, 110], ["M7", 448.08, 110], ["M7", 468.08, 110], ["M7", 488.08, 110], ["M7", 508.08, 110], ["M7", 528.08, 110], ["M7", 548.08, 110], ["M7", 568.08, 110], ["M7", 588.08, 110], ["M7", 608.08, 110],
  ["M7", 8.08, 130], ["M7", 28.08, 130], ["M7", 48.08, 130], ["M7", 68.08, 130], ["M7", 88.08, 130], ["M7", 108.08, 130], ["M7", 128.08, 130], ["M7", 148.08, 130], ["M7", 168.08, 130], ["M7", 188.08, 130], ["M7", 208.08, 130], ["M7", 228.08, 130], ["M7", 248.08, 130], ["M7", 268.08, 130], ["M7", 288.08, 130], ["M7", 308.08, 130], ["M7", 328.08, 130], ["M7", 348.08, 130], ["M7", 368.08, 130], ["M7", 388.08, 130], ["M7", 408.08, 130], ["M7", 428.08, 130], ["M7", 448.08, 130], ["M7", 468.08, 130], ["M7", 488.08, 130], ["M7", 508.08, 130], ["M7", 528.08, 130], ["M7", 548.08, 130], ["M7", 568.08, 130], ["M7", 588.08, 130], ["M7", 608.08, 130],
  ["M7", 8.08, 150], ["M7", 28.08, 150], ["M7", 48.08, 150], ["M7", 68.08, 150], ["M7", 88.08, 150], ["M7", 108.08, 150], ["M7", 128.08, 150], ["M7", 148.08, 150], ["M7", 168.08, 150], ["M7", 188.08, 150], ["M7", 208.08, 150], ["M7", 228.08, 150], ["M7", 248.08, 150], ["M7", 268.08, 150], ["M7", 288.08, 150], ["M7", 308.08, 150], ["M7", 328.08, 150], ["M7", 348.08, 150], ["M7", 368.08, 150], ["M7", 388.08, 150], ["M7", 408.08, 150], ["M7", 428.08, 150], ["M7", 448.08, 150], ["M7", 468.08, 150], ["M7", 488.08, 150], ["M7", 508.08, 150], ["M7", 528.08, 150], ["M7", 548.08, 150], ["M7", 568.08, 150], ["M7", 588.08, 150], ["M7", 608.08, 150],
  ["M7", 8.08, 170], ["M7", 28.08, 170], ["M7", 48.08, 170], ["M7", 68.08, 170], ["M7", 88.08, 170], ["M7", 108.08, 170], ["M7", 128.08, 170], ["M7", 148.08, 170], ["M7", 168.08, 170], ["M7", 188.08, 170], ["M7", 208.08, 170], ["M7", 228.08, 170], ["M7", 248.08, 170], ["M7", 268.08, 170], ["M7", 288.08, 170], ["M7", 308.08, 170], ["M7", 328.08, 170], ["M7", 348.08, 170], ["M7", 368.08, 170], ["M7", 388.08, 170], ["M7", 408.08, 170], ["M7", 428.08, 170], ["M7", 448.08, 170], ["M7", 468.08, 170], ["M7", 488.08, 170], ["M7", 508.08, 170], ["M7", 528.08, 170], ["M7", 548.08, 170], ["M7", 568.08, 170], ["M7", 588.08, 170], ["M7", 608.08, 170],
  ["M7", 8.08, 190], ["M7", 28.08, 190], ["M7", 48.08, 190], ["M7", 68.08, 190], ["M7", 88.08, 190], ["M7", 108.08, 190], ["M7", 128.08, 190], ["M7", 148.08, 190], ["M7", 168.08, 190], ["M7", 188.08, 190], ["M7", 208.08, 190], ["M7", 228.08, 190], ["M7", 248.08, 190], ["M7", 268.08, 190], ["M7", 288.08, 190], ["M7", 308.08, 190], ["M7", 328.08, 190], ["M7", 348.08, 190], ["M7", 368.08, 190], ["M7", 388.08, 190], ["M7", 408.08, 190], ["M7", 428.08, 190], ["M7", 448.08, 190], ["M7", 468.08, 190], ["M7", 488.08, 190], ["M7", 508.08, 190], ["M7", 528.08, 190], ["M7", 548.08, 190], ["M7", 568.08, 190], ["M7", 588.08, 190], ["M7", 608.08, 190],
  ["M7", 8.08, 210], ["M7", 28.08, 210], ["M7", 48.08, 210], ["M7", 68.08, 210], ["M7", 88.08, 210], ["M7", 108.08, 210], ["M7", 128.08, 210], ["M7", 148.08, 210], ["M7", 168.08, 210], ["M7", 188.08, 210], ["M7", 208.08, 210], ["M7", 228.08, 210], ["M7", 248.08, 210], ["M7", 268.08, 210], ["M7", 288.08, 210], ["M7", 308.08, 210], ["M7", 328.08, 210], ["M7", 348.08, 210], ["M7", 368.08, 210], ["M7", 388.08, 210], ["M7", 408.08, 210], ["M7", 428.08, 210], ["M7", 448.08, 210], ["M7", 468.08, 210], ["M7", 488.08, 210], ["M7", 508.08, 210], ["M7", 528.08, 210], ["M7", 548.08, 210], ["M7", 568.08, 210], ["M7", 588.08, 210], ["M7", 608.08, 210],
  ["M7", 8.08, 230], ["M7", 28.08, 230], ["M7", 48.08, 230], ["M7", 68.08, 230], ["M7", 88.08, 230], ["M7", 108.08, 230], ["M7", 128.08, 230], ["M7", 148.08, 230], ["M7", 168.08, 230], ["M7", 188.08, 230], ["M7", 208.08, 230], ["M7", 228.08, 230], ["M7", 248.08, 230], ["M7", 268.08, 230], ["M7", 288.08, 230], ["M7", 308.08, 230], ["M7", 328.08, 230], ["M7", 348.08, 230], ["M7", 368.08, 230], ["M7", 388.08, 230], ["M7", 408.08, 230], ["M7", 428.08, 230], ["M7", 448.08, 230], ["M7", 468.08, 230], ["M7", 488.08, 230], ["M7", 508.08, 230], ["M7", 528.08, 230], ["M7", 548.08, 230], ["M7", 568.08, 230], ["M7", 588.08, 230], ["M7", 608.08, 230],
  ["M7", 8.08, 250], ["M7", 28.08, 250], ["M7", 48.08, 250], ["M7", 68.08, 250], ["M7", 88.08, 250], ["M7", 108.08, 250], ["M7", 128.08, 250], ["M7", 148.08, 250], ["M7", 168.08, 250], ["M7", 188.08, 250], ["M7", 208.08, 250], ["M7", 228.08, 250], ["M7", 248.08, 250], ["M7", 268.08, 250], ["M7", 288.08, 250], ["M7", 308.08, 250], ["M7", 328.08, 250], ["M7", 348.08, 250], ["M7", 368.08, 250], ["M7", 388.08, 250], ["M7", 408.08, 250], ["M7", 428.08, 250], ["M7", 448.08, 250], ["M7", 468.08, 250], ["M7", 488.08, 250], ["M7", 508.08, 250], ["M7", 528.08, 250], ["M7", 548.08, 250], ["M7", 568.08, 250], ["M7", 588.08, 250], ["M7", 608.08, 250],
  ["M7", 8.08, 270], ["M7", 28.08, 270], ["M7", 48.08, 270], ["M7", 68.08, 270], ["M7", 88.08, 270], ["M7", 108.08, 270], ["M7", 128.08, 270], ["M7", 148.08, 270], ["M7", 168.08, 270], ["M7", 188.08, 270], ["M7", 208.08, 270], ["M7", 228.08, 270], ["M7", 248.08, 270], ["M7", 268.08, 270], ["M7", 288.08, 270], ["M7", 308.08, 270], ["M7", 328.08, 270], ["M7", 348.08, 270], ["M7", 368.08, 270], ["M7", 388.08, 270], ["M7", 408.08, 270], ["M7", 428.08, 270], ["M7", 448.08, 270], ["M7", 468.08, 270], ["M7", 488.08, 270], ["M7", 508.08, 270], ["M7", 528.08, 270], ["M7", 548.08, 270], ["M7", 568.08, 270], ["M7", 588.08, 270], ["M7", 608.08, 270],
  ["M7", 8.08, 290], ["M7", 28.08, 290], ["M7", 48.08, 290], ["M7", 68.08, 290], ["M7", 88.08, 290], ["M7", 108.08, 290], ["M7", 128.08, 290], ["M7", 148.08, 290], ["M7", 168.08, 290], ["M7", 188.08, 290], ["M7", 208.08, 290], ["M7", 228.08, 290], ["M7", 248.08, 290], ["M7", 268.08, 290], ["M7", 288.08, 290], ["M7", 308.08, 290], ["M7", 328.08, 290], ["M7", 348.08, 290], ["M7", 368.08, 290], ["M7", 388.08, 290], ["M7", 408.08, 290], ["M7", 428.08, 290], ["M7", 448.08, 290], ["M7", 468.08, 290], ["M7", 488.08, 290], ["M7", 508.08, 290], ["M7", 528.08, 290], ["M7", 548.08, 290], ["M7", 568.08, 290], ["M7", 588.08, 290], ["M7", 608.08, 290],
]
sources.VSS = [
  ["M7", 13.08, 10], ["M7", 33.08, 10], ["M7", 53.08, 10], ["M7", 73.08, 10], ["M7", 93.08, 10], ["M7", 113.08, 10], ["M7", 133.08, 10], ["M7", 153.08, 10], ["M7", 173.08, 10], ["M7", 193.08, 10], ["M7", 213.08, 10], ["M7", 233.08, 10], ["M7", 253.08, 10], ["M7", 273.08, 10], ["M7", 293.08, 10], ["M7", 313.08, 10], ["M7", 333.08, 10], ["M7", 353.08, 10], ["M7", 373.08, 10], ["M7", 393.08, 10], ["M7", 413.08, 10], ["M7", 433.08, 10], ["M7", 453.08, 10], ["M7", 473.08, 10], ["M7", 493.08, 10], ["M7", 513.08, 10], ["M7", 533.08, 10], ["M7", 553.08, 10], ["M7", 573.08, 10], ["M7", 593.08, 10], ["M7", 613.08, 10],
  ["M7", 13.08, 30], ["M7", 33.08, 30], ["M7", 53.08, 30], ["M7", 73.08, 30], ["M7", 93.08, 30], ["M7", 113.08, 30], ["M7", 133.08, 30], ["M7", 153.08, 30], ["M7", 173.08, 30], ["M7", 193.08, 30], ["M7", 213.08, 30], ["M7", 233.08, 30], ["M7", 253.08, 30], ["M7", 273.08, 30], ["M7", 293.08, 30], ["M7", 313.08, 30], ["M7", 333.08, 30], ["M7", 353.08, 30], ["M7", 373.08, 30], ["M7", 393.08, 30], ["M7", 413.08, 30], ["M7", 433.08, 30], ["M7", 453.08, 30], ["M7", 473.08, 30], ["M7", 493.08, 30], ["M7", 513.08, 30], ["M7", 533.08, 30], ["M7", 553.08, 30], ["M7", 573.08, 30], ["M7", 593.08, 30], ["M7", 613.08, 30],
  ["M7", 13.08, 50], ["M7", 33.08, 50], ["M7", 53.08, 50], ["M7", 73.08, 50], ["M7", 93.08, 50], ["M7", 113.08, 50], ["M7", 133.08, 50], ["M7", 153.08, 50], ["M7", 173.08, 50], ["M7", 193.08, 50], ["M7", 213.08, 50], ["M7", 233.08, 50], ["M7", 253.08, 50], ["M7", 273.08, 50], ["M7", 293.08, 50], ["M7", 313.08, 50], ["M7", 333.08, 50], ["M7", 353.08, 50], ["M7", 373.08, 50], ["M7", 393.08, 50], ["M7", 413.08, 50], ["M7", 433.08, 50], ["M7", 453.08, 50], ["M7", 473.08, 50], ["M7", 493.08, 50], ["M7", 513.08, 50], ["M7", 533.08, 50], ["M7", 553.08, 50], ["M7", 573.08, 50], ["M7", 593.08, 50], ["M7", 613.08, 50],
  ["M7", 13.08, 70], ["M7", 33.08, 70], ["M7", 53.08, 70], ["M7", 73.08, 70], ["M7", 93.08, 70], ["M7", 113.08, 70], ["M7", 133.08, 70], ["M7", 153.08, 70], ["M7", 173.08, 70], ["M7", 193.08, 70], ["M7", 213.08, 70], ["M7", 233.08, 70], ["M7", 253.08, 70], ["M7", 273.08, 70], ["M7", 293.08, 70], ["M7", 313.08, 70], ["M7", 333.08, 70], ["M7", 353.08, 70], ["M7", 373.08, 70], ["M7", 393.08, 70], ["M7", 413.08, 70], ["M7", 433.08, 70], ["M7", 453.08, 70], ["M7", 473.08, 70], ["M7", 493.08, 70], ["M7", 513.08, 70], ["M7", 533.08, 70], ["M7", 553.08, 70], ["M7", 573.08, 70], ["M7", 593.08, 70], ["M7", 613.08, 70],
  ["M7", 13.08, 90], ["M7", 33.08, 90], ["M7", 53.08, 90], ["M7", 73.08, 90], ["M7", 93.08, 90], ["M7", 113.08, 90], ["M7", 133.08, 90], ["M7", 153.08, 90], ["M7", 173.08, 90], ["M7", 193.08, 90], ["M7", 213.08, 90], ["M7", 233.08, 90], ["M7", 253.08, 90], ["M7", 273.08, 90], ["M7", 293.08, 90], ["M7", 313.08, 90], ["M7", 333.08, 90], ["M7", 353.08, 90], ["M7", 373.08, 90], ["M7", 393.08, 90], ["M7", 413.08, 90], ["M7", 433.08, 90], ["M7", 453.08, 90], ["M7", 473.08, 90], ["M7", 493.08, 90], ["M7", 513.08, 90], ["M7", 533.08, 90], ["M7", 553.08, 90], ["M7", 573.08, 90], ["M7", 593.08, 90], ["M7", 613.08, 90],
  ["M7", 13.08, 110], ["M7", 33.08, 110], ["M7", 53.08, 110], ["M7", 73.08, 110], ["M7", 93.08, 110], ["M7", 113.08, 110], ["M7", 133.08, 110], ["M7", 153.08, 110], ["M7", 173.08, 110], ["M7", 193.08, 110], ["M7", 213.08, 110], ["M7", 233.08, 110], ["M7", 253.08, 110], ["M7", 273.08, 110], ["M7", 293.08, 110], ["M7", 313.08, 110], ["M7", 333.08, 110], ["M7", 353.08, 110], ["M7", 373.08, 110], ["M7", 393.08, 110], ["M7", 413.08, 110], ["M7", 433.08, 110], ["M7", 453.08, 110], ["M7", 473.08, 110], ["M7", 493.08, 110], ["M7", 513.08, 110], ["M7", 533.08, 110], ["M7", 553.08, 110], ["M7", 573.08, 110], ["M7", 593.08, 110], ["M7", 613.08, 110],
  ["M7", 13.08, 130], ["M7", 33.08, 130], ["M7", 53.08, 130], ["M7", 73.08, 130], ["M7", 93.08, 130], ["M7", 113.08, 130], ["M7", 133.08, 130], ["M7", 153.08, 130], ["M7", 173.08, 130], ["M7", 193.08, 130], ["M7", 213.08, 130], ["M7", 233.08, 130], ["M7", 253.08, 130], ["M7", 273.08, 130], ["M7", 293.08, 130], ["M7", 313.08, 130], ["M7", 333.08, 130], ["M7", 353.08, 130], ["M7", 373.08, 130], ["M7", 393.08, 130], ["M7", 413.08, 130], ["M7", 433.08, 130], ["M7", 453.08, 130], ["M7", 473.08, 130], ["M7", 493.08, 130], ["M7", 513.08, 130], ["M7", 533.08, 130], ["M7", 553.08, 130], ["M7", 573.08, 130], ["M7", 593.08, 130], ["M7", 613.08, 130],
  ["M7", 13.08, 150], ["M7", 33.08, 150], ["M7", 53.08, 150], ["M7", 73.08, 150], ["M7", 93.08, 150], ["M7", 113.08, 150], ["M7", 133.08, 150], ["M7", 153.08, 150], ["M7", 173.08, 150], ["M7", 193.08, 150], ["M7", 213.08, 150], ["M7", 233.08, 150], ["M7", 253.08, 150], ["M7", 273.08, 150], ["M7", 293.08, 150], ["M7", 313.08, 150], ["M7", 333.08, 150], ["M7", 353.08, 150], ["M7", 373.08, 150], ["M7", 393.08, 150], ["M7", 413.08, 150], ["M7", 433.08, 150], ["M7", 453.08, 150], ["M7", 473.08, 150], ["M7", 493.08, 150], ["M7", 513.08, 150], ["M7", 533.08, 150], ["M7", 553.08, 150], ["M7", 573.08, 150], ["M7", 593.08, 150], ["M7", 613.08, 150],
  ["M7", 13.08, 170], ["M7", 33.08, 170], ["M7", 53.08, 170], ["M7", 73.08, 170], ["M7", 93.08, 170], ["M7", 113.08, 170], ["M7", 133.08, 170], ["M7", 153.08, 170], ["M7", 173.08, 170], ["M7", 193.08, 170], ["M7", 213.08, 170], ["M7", 233.08, 170], ["M7", 253.08, 170], ["M7", 273.08, 170], ["M7", 293.08, 170], ["M7", 313.08, 170], ["M7", 333.08, 170], ["M7", 353.08, 170], ["M7", 373.08, 170], ["M7", 393.08, 170], ["M7", 413.08, 170], ["M7", 433.08, 170], ["M7", 453.08, 170], ["M7", 473.08, 170], ["M7", 493.08, 170], ["M7", 513.08, 170], ["M7", 533.08, 170], ["M7", 553.08, 170], ["M7", 573.08, 170], ["M7", 593.08, 170], ["M7", 613.08, 170],
  ["M7", 13.08, 190], ["M7", 33.08, 190], ["M7", 53.08, 190], ["M7", 73.08, 190], ["M7", 93.08, 190], ["M7", 113.08, 190], ["M7", 133.08, 190], ["M7", 153.08, 190], ["M7", 173.08, 190], ["M7", 193.08, 190], ["M7", 213.08, 190], ["M7", 233.08, 190], ["M7", 253.08, 190], ["M7", 273.08, 190], ["M7", 293.08, 190], ["M7", 313.08, 190], ["M7", 333.08, 190], ["M7", 353.08, 190], ["M7", 373.08, 190], ["M7", 393.08, 190], ["M7", 413.08, 190], ["M7", 433.08, 190], ["M7", 453.08, 190], ["M7", 473.08, 190], ["M7", 493.08, 190], ["M7", 513.08, 190], ["M7", 533.08, 190], ["M7", 553.08, 190], ["M7", 573.08, 190], ["M7", 593.08, 190], ["M7", 613.08, 190],
  ["M7", 13.08, 210], ["M7", 33.08, 210], ["M7", 53.08, 210], ["M7", 73.08, 210], ["M7", 93.08, 210], ["M7", 113.08, 210], ["M7", 133.08, 210], ["M7", 153.08, 210], ["M7", 173.08, 210], ["M7", 193.08, 210], ["M7", 213.08, 210], ["M7", 233.08, 210], ["M7", 253.08, 210], ["M7", 273.08, 210], ["M7", 293.08, 210], ["M7", 313.08, 210], ["M7", 333.08, 210], ["M7", 353.08, 210], ["M7", 373.08, 210], ["M7", 393.08, 210], ["M7", 413.08, 210], ["M7", 433.08, 210], ["M7", 453.08, 210], ["M7", 473.08, 210], ["M7", 493.08, 210], ["M7", 513.08, 210], ["M7", 533.08, 210], ["M7", 553.08, 210], ["M7", 573.08, 210], ["M7", 593.08, 210], ["M7", 613.08, 210],
  ["M7", 13.08, 230], ["M7", 33.08, 230], ["M7", 53.08, 230], ["M7", 73.08, 230], ["M7", 93.08, 230], ["M7", 113.08, 230], ["M7", 133.08, 230], ["M7", 153.08, 230], ["M7", 173.08, 230], ["M7", 193.08, 230], ["M7", 213.08, 230], ["M7", 233.08, 230], ["M7", 253.08, 230], ["M7", 273.08, 230], ["M7", 293.08, 230], ["M7", 313.08, 230], ["M7", 333.08, 230], ["M7", 353.08, 230], ["M7", 373.08, 230], ["M7", 393.08, 230], ["M7", 413.08, 230], ["M7", 433.08, 230], ["M7", 453.08, 230], ["M7", 473.08, 230], ["M7", 493.08, 230], ["M7", 513.08, 230], ["M7", 533.08, 230], ["M7", 553.08, 230], ["M7", 573.08, 230], ["M7", 593.08, 230], ["M7", 613.08, 230],
  ["M7", 13.08, 250], ["M7", 33.08, 250], ["M7", 53.08, 250], ["M7", 73.08, 250], ["M7", 93.08, 250], ["M7", 113.08, 250], ["M7", 133.08, 250], ["M7", 153.08, 250], ["M7", 173.08, 250], ["M7", 193.08, 250], ["M7", 213.08, 250], ["M7", 233.08, 250], ["M7", 253.08, 250], ["M7", 273.08, 250], ["M7", 293.08, 250], ["M7", 313.08, 250], ["M7", 333.08, 250], ["M7", 353.08, 250], ["M7", 373.08, 250], ["M7", 393.08, 250], ["M7", 413.08, 250], ["M7", 433.08, 250], ["M7", 453.08, 250], ["M7", 473.08, 250], ["M7", 493.08, 250], ["M7", 513.08, 250], ["M7", 533.08, 250], ["M7", 553.08, 250], ["M7", 573.08, 250], ["M7", 593.08, 250], ["M7", 613.08, 250],
  ["M7", 13.08, 270], ["M7", 33.08, 270], ["M7", 53.08, 270], ["M7", 73.08, 270], ["M7", 93.08, 270], ["M7", 113.08, 270], ["M7", 133.08, 270], ["M7", 153.08, 270], ["M7", 173.08, 270], ["M7", 193.08, 270], ["M7", 213.08, 270], ["M7", 233.08, 270], ["M7", 253.08, 270], ["M7", 273.08, 270], ["M7", 293.08, 270], ["M7", 313.08, 270], ["M7", 333.08, 270], ["M7", 353.08, 270], ["M7", 373.08, 270], ["M7", 393.08, 270], ["M7", 413.08, 270], ["M7", 433.08, 270], ["M7", 453.08, 270], ["M7", 473.08, 270], ["M7", 493.08, 270], ["M7", 513.08, 270], ["M7", 533.08, 270], ["M7", 553.08, 270], ["M7", 573.08, 270], ["M7", 593.08, 270], ["M7", 613.08, 270],
  ["M7", 13.08, 290], ["M7", 33.08, 290], ["M7", 53.08, 290], ["M7", 73.08, 290], ["M7", 93.08, 290], ["M7", 113.08, 290], ["M7", 133.08, 290], ["M7", 153.08, 290], ["M7", 173.08, 290], ["M7", 193.08, 290], ["M7", 213.08, 290], ["M7", 233.08, 290], ["M7", 253.08, 290], ["M7", 273.08, 290], ["M7", 293.08, 290], ["M7", 313.08, 290], ["M7", 333.08, 290], ["M7", 353.08, 290], ["M7", 373.08, 290], ["M7", 393.08, 290], ["M7", 413.08, 290], ["M7", 433.08, 290], ["M7", 453.08, 290], ["M7", 473.08, 290], ["M7", 493.08, 290], ["M7", 513.08, 290], ["M7", 533.08, 290], ["M7", 553.08, 290], ["M7", 573.08, 290], ["M7", 593.08, 290], ["M7", 613.08, 290],
]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["model/sram/fakeram_32x46.sv"]

[[macro]]
name = "lane_bank"
lef = "$views/lane_bank.lef"
gds = "$partition.gds"
lib = { slow = "$views/lane_bank_slow.lib", typical = "$views/lane_bank_typical.lib", fast = "$views/lane_bank_fast.lib" }

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one aligned 64-byte burst of two 256-bit beats, so the low address bits, the length, the size and the burst type are fixed"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after placement, and the clock gates' test enables are joined to test_mode then"

[[crossing]]
scheme = "synchroniser"
from = ["u_ar_fifo.wr_gray", "u_ar_fifo.rd_gray", "u_r_fifo.wr_gray", "u_r_fifo.rd_gray"]
reason = "Gray pointers of the two asynchronous FIFOs, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n"]
to = ["u_reset.u_core_sync.sync_stage", "u_reset.u_core_noc_sync.sync_stage", "u_reset.u_noc_sync.sync_stage", "u_reset.u_noc_core_sync.sync_stage"]
modes = ["func"]
reason = "each reset pin reaches only the reset synchronizers of both domains, which assert asynchronously and release on two stages"

[[crossing]]
scheme = "reset"
from = ["u_ar_fifo.wr_request_q", "u_ar_fifo.rd_ack_q", "u_r_fifo.wr_request_q", "u_r_fifo.rd_ack_q"]
modes = ["func"]
reason = "each FIFO half leaves reset only after a request and acknowledge with the other half, each level through a two-stage reset synchronizer and two register stages in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ar_fifo.storage", "u_r_fifo.storage"]
reason = "FIFO words, written before the write pointer moves and read only at entries that the synchronized write pointer shows full"

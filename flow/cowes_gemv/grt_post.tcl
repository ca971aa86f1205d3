# SETUP REPAIR ON GLOBAL ROUTE PARASITICS
# The repair after the clock tree sees placement parasitics only. Routed globally, the long links of the arbitration
# cluster in the congested middle channel take their detours: in the trial on the partition's clock tree views (run 36)
# setup fell from the tree's -44 ps to -310.6 ps at global route (402 endpoints, TNS -29,903 ps), a queue's read
# pointer to a pair compare through two buffers of 292 and 363 ps. A setup-only repair on the global route's
# parasitics, then detailed placement and an incremental global route of the nets that moved, took TNS to -15,428 ps
# there in 525 s; the worst endpoint left is the scan input into the first partition (u_part0/scan_in), whose port
# stands at the die's south edge. Hold is not repaired here: uncapped, it stalled this stage (runs 22 and 23).
# Buffer removal is skipped: in run 39 the router's incremental pass stopped the stage with GRT-0228 (an edge usage of
# 65,533, an underflow) right after the repair had removed two buffers. The same repair without buffer removal on run
# 39's global route took setup from -317.6 to -156.0 ps and TNS from -10,542 to -1,335 ps in 354 s (record 024).
# The stage's own incremental passes are skipped (flow/cowes_gemv/grt_pre.tcl), so this hook calls the router itself.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt: before the setup repair"
report_worst_slack -max
report_tns
set_dont_use $::env(DONT_USE_CELLS)
::cowes_global_route -start_incremental
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_iterations 400 -verbose
detailed_placement
::cowes_global_route -end_incremental -allow_congestion -verbose
estimate_parasitics -global_routing
puts "grt: after the setup repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTE PARASITICS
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
#
# SLEW, SETUP AND HOLD ON GLOBAL ROUTE PARASITICS
# The tree's repair saw placement parasitics, and the routed top of run 41 kept 696 pins over the slew limit and hold
# misses of -150.0 ps, all on nets that detour in the middle channel. On run 42's global route (after this hook's setup
# repair) slew and capacitance repair took the pins over the limit from 599 to 106 (414 buffers, 81 s on 3 threads)
# and a hold repair capped at 2% more cells took hold from -195.0 to -79.7 ps with 83 buffers (340 s), but setup fell
# from -80.5 to -118.2 ps with the setup repair run ahead of them (scratch run, record 026). So slew goes first, setup
# second and hold last, all in one incremental global route. Hold uses the partition ECO's margin of 5 ps
# (GRT_HOLD_MARGIN) and the HB delay cells, as the tree's hold repair does (flow/cowes_gemv/cts_post.tcl); what the
# slew, setup and hold repairs leave stands in the detailed route's and sign-off's reports. Clock nets are not
# repaired here: the tree's leaves over the limit stand in sign-off's clocks check.
#
# NO REPAIR BUFFER IN THE MIDDLE CHANNEL
# In run 43 the slew and hold repair added 449 buffers, and the nets across the middle channel's cuts at the
# cluster's edges rose from 450 and 462 (run 42) to 501 and 483; its detailed route left 35,424 violations against run
# 41's 10,385, nearly all in that channel (record 026). So the slew and capacitance repair leaves alone every net
# whose global route enters the middle channel (between the two partition rows, over the die's width): such nets are
# marked dont_touch for the repair and released after it (nets already dont_touch are left as they are). Setup and hold repair are not limited (run 42's setup repair
# left the cuts at 159% and 165%, and run 43's hold repair added 13 buffers). What they keep over the limits stands in the reports.
set block [ord::get_db_block]
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_bank"} continue
  lappend row_tops [[$inst getBBox] yMax]
  lappend row_bottoms [[$inst getBBox] yMin]
}
set row_tops [lsort -integer -unique $row_tops]
set row_bottoms [lsort -integer -unique $row_bottoms]
if {[llength $row_tops] != 2 || [llength $row_bottoms] != 2} { error "grt: the partitions do not stand in two rows" }
set channel_bottom [lindex $row_tops 0]
set channel_top [lindex $row_bottoms 1]
set channel_nets {}
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set guides [$net getGuides]
  if {[llength $guides]} { incr guided }
  foreach guide $guides {
    set box [$guide getBox]
    if {[$box yMax] > $channel_bottom && [$box yMin] < $channel_top} {
      lappend channel_nets $net
      break
    }
  }
}
if {$guided == 0} { error "grt: no net has global route guides" }
puts [format "grt: %d of %d routed signal nets enter the middle channel (y %.2f to %.2f um) and are left out of the slew repair" \
  [llength $channel_nets] $guided [ord::dbu_to_microns $channel_bottom] [ord::dbu_to_microns $channel_top]]
#
set_dont_use $::env(DONT_USE_CELLS)
::cowes_global_route -start_incremental
# The resizer's dont_touch is the database net's flag (set_dont_touch sets it); names with brackets would be patterns.
foreach net $channel_nets { $net setDoNotTouch 1 }
repair_design -slew_margin 10 -cap_margin 10 -verbose
foreach net $channel_nets { $net setDoNotTouch 0 }
repair_timing -setup -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_iterations 400 -verbose
set delay_cells [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_*}]
if {[llength $delay_cells] == 0} { error "grt: no HB delay cells in the libraries" }
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 2 -verbose} message]} {
  puts "grt: hold repair stopped: $message"
}
set_dont_use $delay_cells
global_connect
detailed_placement
::cowes_global_route -end_incremental -allow_congestion -verbose
estimate_parasitics -global_routing
puts "grt: after the slew, setup and hold repairs"
report_worst_slack -max
report_worst_slack -min
report_tns

# TRUNK ROUTE
# The designed core_clk trunk (flow/cowes_gemv/cts_pre.tcl) is routed in detail on its own, after the clock tree and
# before the global route of every other net. The global router keeps the wires and guides of a net routed in detail
# and routes the others around them, so the trunk takes its tracks before the arbitration cluster's nets fill the
# middle channel. A repair after the global route can take a trunk net's wires off: on the flow's gcd example a clock
# net lost its wires to a buffer of the repair and was routed again with the rest, and in run 43 the incremental route
# of the top's own repairs (flow/cowes_gemv/grt_post.tcl) took them off three trunk nets whose buffers had not moved
# (record 026). scripts/trunk_wires.tcl reports the trunk's wires after the global and the detailed route. The detailed route of every net starts from the trunk's wires
# and may rework them where it has to. Routed with
# the rest, the H-tree segments in the middle channel detoured over the partitions to the north band and back and lost
# their double-width rule: clock_trunk_6, 155 um between its pins, had 673 um of guides and 274 ps of wire delay
# (runs 29 and 32, records 019 and 021).
#
# Run by make cowes_gemv-grt through the flow's 'run' target: TRUNK_ODB is the clock tree database, TRUNK_OUT the
# database written with the trunk routed.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(TRUNK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(TRUNK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  if {[$net getWire] ne "NULL"} { error "trunk: [$net getName] is routed already" }
  lappend names [$net getName]
}
if {[llength $names] == 0} { error "trunk: no net has the clock_trunk rule" }
puts "trunk: [llength $names] nets with the clock_trunk rule"

# The same layers and derating as the global route of the other nets (flow/cowes_gemv/grt_pre.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10
set_nets_to_route $names
global_route -congestion_iterations 10 -verbose

# Only nets with guides are routed, so the detailed router touches the trunk alone.
set_thread_count $::env(NUM_CORES)
detailed_route -droute_end_iter $::env(TRUNK_ROUTE_PASSES) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/trunk_route_drc.rpt
set violations [drt::detailed_route_num_drvs]

set routed 0
set missing {}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend missing $name
    continue
  }
  incr routed
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [lsearch -exact $names [$net getName]] < 0} {
    error "trunk: [$net getName] is not a trunk net but has wires"
  }
}
if {[llength $missing]} { error "trunk: [llength $missing] trunk nets without wires: [lrange $missing 0 9]" }
# What the trunk's route leaves (Rect Only markers at the via stacks on its pins, in the trial on run 29's tree) goes on
# to the detailed route of every net, which works on it again, and is counted there and in sign-off's routing check.
puts "trunk: the trunk's own route leaves $violations violations, report in trunk_route_drc.rpt"

puts "trunk: $routed nets routed"
# Wire length of each trunk net, from its routed wires.
report_wire_length -net $names -detailed_route
write_db $::env(TRUNK_OUT)

# LAYER DERATING
# The floorplan stored the platform's 0.25 on every layer. M2 to M5 keep it, which leaves room for pin access among the
# cells. M6 and M7 run over the partitions, where the top has no cell or pin below them, and carry the long links
# between the partitions' edges, the bands and the arbitration cluster: they are derated by 0.10. At 0.25 the first
# global route of this floorplan left 20,686 units of overflow after five passes, almost all of it horizontal, over the
# partitions beside the cluster (run 21 trial).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10

# CLOCK RULES
# The tree builder gives its own root nets, below the taps and the clock gates, a non-default rule, and the designed
# trunk has its double-width rule (clock_trunk). The global router takes such rules off a few nets at a time where it
# finds congestion and then starts its overflow passes again, about 25 minutes a round on this die (run 21 trial).
# So the tree builder's rules are taken off here. The trunk is routed in detail before this stage
# (flow/cowes_gemv/trunk_route.tcl) and keeps its rule; the global router keeps its wires. Without that stage the
# trunk's rule is taken off each trunk net with a pin in the window around the middle channel's centre where the first
# global routes overflowed (x 100 to 420 um, y 75 to 225 um), and the trunk keeps its rule in the west band and out to
# the partitions' clock pins beyond the window.
set block [ord::get_db_block]
set window [lmap value {100 75 420 225} { ord::microns_to_dbu $value }]
proc in_window {net window} {
  lassign $window x0 y0 x1 y1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
set released 0
set trunk_released 0
set kept 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[$rule getName] eq "clock_trunk"} {
    if {[$net getWire] ne "NULL" || ![in_window $net $window]} {
      incr kept
      continue
    }
    incr trunk_released
  }
  $net setNonDefaultRule NULL
  incr released
}
puts "grt: $kept trunk nets keep the clock_trunk rule; $trunk_released trunk nets in the window and [expr {$released - $trunk_released}] tree nets lose their rule"
if {$kept == 0} { error "grt: no net keeps the clock_trunk rule" }

# INCREMENTAL PASSES
# The stock stage ends with an incremental pass around power recovery. With RECOVER_POWER at 0 and the incremental
# repair skipped, nothing changes between its start and its end, and the pass only does harm here: routed without
# -allow_congestion it stopped the stage on the overflow the first pass had kept (GRT-0116, run 22), and routed with it
# it dropped the routes, so that parasitic estimation found none (EST-0005, run 23). Both calls are skipped.
if {$::env(RECOVER_POWER) != 0 || !$::env(SKIP_INCREMENTAL_REPAIR)} {
  error "grt: the incremental passes are skipped only with RECOVER_POWER = 0 and SKIP_INCREMENTAL_REPAIR = 1"
}
if {[info commands ::cowes_global_route] eq ""} {
  rename ::global_route ::cowes_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "grt: global_route $args skipped, nothing changed since the global route"
      return
    }
    uplevel 1 [list ::cowes_global_route {*}$args]
  }
}

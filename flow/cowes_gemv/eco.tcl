# ECO ON THE ROUTED TOP
# The flow's detailed route stops after its second pass (DETAILED_ROUTE_END_ITERATION = 1), and the finished top keeps
# what the two passes leave, nearly all of it in the 12 um middle channel: 19,330 violations in run 44 (record 027),
# with hold at -74.3 ps at FF on registers whose clock leaves detour in that channel. This stage takes the finished
# top's routed database and its extracted parasitics, repairs hold at the fast corner with delay cells (capped, as the
# partition's ECO does), legalizes only the new and resized cells, takes the wires off the nets that changed and off
# their neighbours' nets, and runs the detailed router again on the whole block for ECO_ROUTE_PASSES passes, starting
# from the wires that are left. ECO_HOLD_REPAIR = 0 leaves hold alone and only routes again.

# DESIGN AND PARASITICS
read_db $::env(ECO_IN)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# ASAP7 has one set of extraction rules, so the routed top's SPEF serves both corners.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_state "before the edits"

proc is_filler {inst} { return [string match FILLER* [[$inst getMaster] getName]] }
set before [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# HOLD
# Hold is repaired to ECO_HOLD_MARGIN with the HB delay cells, which the platform's dont-use list bars, as the tree's
# and the global route's hold repairs do (flow/cowes_gemv/cts_post.tcl, grt_post.tcl). The cap keeps the new cells
# few: each one in the middle channel takes tracks that the router already lacks there.
set hold_repaired 0
if {$::env(ECO_HOLD_REPAIR) eq "1"} {
  remove_fillers
  global_route -start_incremental
  set delay_cells [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_*}]
  if {[llength $delay_cells] == 0} { error "eco: no HB delay cells in the libraries" }
  unset_dont_use $delay_cells
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "eco: hold repair stopped: $message"
  }
  set_dont_use $delay_cells
  global_connect
  set hold_repaired 1
}

# PLACEMENT
# Cells whose master and place are as before are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$hold_repaired} { detailed_placement }
foreach inst $locked { $inst setPlacementStatus PLACED }
# The rows are filled again before routing, as the route stage does (flow/cowes_gemv/fill.tcl).
if {$hold_repaired} {
  filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
  global_connect
}

# CHANGED NETS
set changed [dict create]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || [is_filler $inst]} continue
  lappend touched $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
# A new cell changes its neighbours' pin access (DRT-1231 in the partition's ECO, record 021), so the nets of every cell
# within a micron and a row of a new, resized or moved cell are routed again as well, clock nets aside.
set halo_x [ord::microns_to_dbu 1.0]
set halo_y [ord::microns_to_dbu 0.27]
# Cells with pins, binned by 5 um columns, so that each touched cell looks at its own column and the two beside it.
set bin [ord::microns_to_dbu 5.0]
set columns [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] ne "CORE" || [is_filler $other]} continue
  dict lappend columns [expr {[[$other getBBox] xMin] / $bin}] $other
}
set neighbours 0
foreach inst $touched {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set column [expr {[$box xMin] / $bin}]
  foreach c [list [expr {$column - 1}] $column [expr {$column + 1}]] {
    if {![dict exists $columns $c]} continue
    foreach other [dict get $columns $c] {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] new, resized or moved cells, $neighbours cells beside them, [dict size $changed] nets routed again"

# ROUTING
# The router keeps the wires that are left and reworks the regions with violations in its passes. Should a pin have
# no access point, its net loses its wire and the route starts again, three times at most.
if {$hold_repaired} {
  global_route -end_incremental -allow_congestion
}
set attempt 0
while {[catch {detailed_route -output_drc $::env(ECO_OUT_DIR)/eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1} message]} {
  incr attempt
  set log [open $::env(ECO_LOG) r]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt > 3 || [llength $pins] == 0} { error "eco: detailed route stopped: $message" }
  set pin [lindex $pins end]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $pin, which has no access point" }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "eco: [$net getName] at $pin has no access point; it loses its wire, and the route starts again"
}
check_placement -verbose
# The database is written before any extraction, which drops the router's minimum-area patches (partition, record 021).
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
# A net that the router leaves open is extracted in part. Run 45's passes laid clock_trunk_25 and clock_trunk_45 again
# and left both open at their drivers' M1 pins (sign-off's lvs, record 028), which the route's own report does not
# show: the stage stops on such a net after the flow's final report, in a session of its own (scripts/open_nets.tcl),
# since here the timer keeps the SPEF read before the edits, which extract_parasitics does not replace.
puts "eco: done"

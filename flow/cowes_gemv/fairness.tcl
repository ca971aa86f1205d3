# FAIRNESS ECO ON THE ROUTED TOP
# The patched pointer moves past the highest lane served by a grant, merged lanes included (eco/fairness.patch). Its
# flops stay: each bank's pointer logic is replaced by the patched module's cells from the patched synthesis, which
# read the arbiter's merged bits (stored by its cmd_lanes register) where the old logic read the winner. The new cells
# stand where the old ones stood, and only they are legalized; the nets that they touch are routed again.

# DESIGN AND PARASITICS
read_db $::env(FAIR_IN)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_sdc $::env(FAIR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(FAIR_SPEF)
read_spef -corner fast $::env(FAIR_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_state {label} {
  puts "fairness: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_state "before the edits"

# WHAT IS REPLACED
# scripts/fairness_map.py lists, for each bank, the frozen pointer's logic cells, a frozen cell pin on each port bit,
# the flops' D and QN nets and the patched logic cells. The floorplan's buffer removal and the repairs since may have
# renamed a driver or buffered a bit, so each input bit is taken back through buffers to its driving cell here.
source $::env(FAIR_MAP)

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {BUF*} $master] || [string match {HB*} $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc root_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}

proc pin_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return NULL }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

remove_fillers
# The global router watches the edits from here, so that its incremental pass routes the changed nets again.
global_route -start_incremental -allow_congestion

set changed [dict create]
set added {}
set removed 0
dict for {bank plan} $fairness_banks {
  set prefix "u_arb_cluster/g_bank\\\[$bank\\\].u_arbiter/u_pointer/"

  # Port bits: inputs at their root nets, outputs at the nets that the frozen drivers drive.
  set nets [dict create]
  set outputs [dict get $plan outputs]
  foreach anchor [dict get $plan anchors] {
    lassign $anchor bit pins
    foreach entry $pins {
      lassign $entry name pin
      set net [pin_net $prefix$name $pin]
      if {$net eq "NULL"} continue
      dict set nets $bit [expr {$bit in $outputs ? $net : [root_net $net]}]
      break
    }
  }
  set read [dict create]
  foreach cell [dict get $plan cells] {
    foreach {pin bit} [lindex $cell 2] { dict set read $bit 1 }
  }
  foreach bit [dict get $plan inputs] {
    if {$bit eq "core_clk" || [dict exists $nets $bit] || ![dict exists $read $bit]} continue
    if {![regexp {^served\\\[(\d+)\\\]$} $bit -> lane]} { error "fairness: bank $bank: no net for the pointer's input $bit" }
    set stored [pin_net "u_arb_cluster/g_bank\\\[$bank\\\].u_arbiter/cmd_lanes\\\[$lane\\\]\$_DFF_P_" D]
    if {$stored eq "NULL"} { error "fairness: bank $bank: no cmd_lanes register of lane $lane" }
    dict set nets $bit [root_net $stored]
  }
  foreach bit $outputs {
    if {![dict exists $nets $bit]} { error "fairness: bank $bank: no net for the pointer's output $bit" }
  }

  # Flops stay, with their scan and clock pins: the new logic drives the net behind any hold buffer on D.
  foreach flop [dict get $plan flops] {
    lassign $flop name d qn
    set inst [[ord::get_db_block] findInst $prefix$name]
    if {$inst eq "NULL"} { error "fairness: no flop $prefix$name" }
    dict set nets $d [root_net [[$inst findITerm D] getNet]]
    dict set nets $qn [[$inst findITerm QN] getNet]
  }

  # Old logic out, at its centroid the new logic in.
  set xs {}
  set ys {}
  foreach name [dict get $plan frozen] {
    set inst [$block findInst $prefix$name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength $xs] == 0} { error "fairness: bank $bank: none of the frozen pointer's logic cells is on the layout" }
  set x [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  foreach cell [dict get $plan cells] {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "fairness: no cell master $master_name" }
    set inst [odb::dbInst_create $block $master "${prefix}eco_$name"]
    foreach {pin bit} $connections {
      if {![dict exists $nets $bit]} {
        set net [odb::dbNet_create $block "${prefix}eco_$bit"]
        dict set nets $bit $net
      }
      set net [dict get $nets $bit]
      [$inst findITerm $pin] connect $net
      dict set changed [$net getName] $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
}

# Buffers left with no load by the removal, such as a repair buffer that fed only the old logic. Only drivers of the
# changed nets are looked at: the clock tree's dummy loads have no load by design and stay.
set dropped 0
while {1} {
  set idle {}
  dict for {name net} $changed {
    if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [$driver getInst] ni $idle} { lappend idle [$driver getInst] }
  }
  if {[llength $idle] == 0} break
  foreach inst $idle {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
    odb::dbInst_destroy $inst
    incr dropped
  }
}
# Nets of the old logic alone are left with no pin.
set emptied 0
dict for {name net} $changed {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "fairness: $removed logic cells removed, [llength $added] added, $dropped idle buffers removed, $emptied nets emptied, [dict size $changed] nets changed"

# PLACEMENT
# Every other cell is locked while the new ones are legalized, so that no frozen cell moves.
set new_cells [dict create]
foreach inst $added { dict set new_cells [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
global_connect

# ROUTING
# The changed nets lose their wires and are routed again. The router keeps every other wire and reworks the regions
# with violations in its passes, as the top's other ECO does (flow/cowes_gemv/eco.tcl).
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
# Should a pin have no access point, its net loses its wire and the route starts again, three times at most.
set attempt 0
while {[catch {detailed_route -output_drc $::env(FAIR_OUT_DIR)/fairness_drc.rpt -droute_end_iter $::env(FAIR_ROUTE_PASSES) -verbose 1} message]} {
  incr attempt
  set log [open $::env(FAIR_LOG) r]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt > 3 || [llength $pins] == 0} { error "fairness: detailed route stopped: $message" }
  set iterm [$block findITerm [lindex $pins end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "fairness: no net on [lindex $pins end], which has no access point" }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "fairness: [$net getName] at [lindex $pins end] has no access point; it loses its wire, and the route starts again"
}
check_placement -verbose
# The database is written before any extraction, which drops the router's minimum-area patches (partition, record 021).
write_db $::env(FAIR_OUT)
write_sdc $::env(FAIR_OUT_SDC)
# Open nets are looked for after the flow's final report, in a session of its own (scripts/open_nets.tcl): here the
# timer keeps the SPEF read before the edits, which extract_parasitics does not replace.
puts "fairness: done"

# ECO on the routed partition: port buffers, slew repair and hold repair, then an incremental route of the nets that
# changed. Cells that the edits do not touch stay where they are: they are LOCKED around detailed placement, so that
# only new, resized or displaced cells move, and only their nets lose their wires. (The first version of this stage
# legalized every cell, and its detailed route then reworked the whole block: 634 violations after three passes, run 17.)

# DESIGN AND PARASITICS
read_db $::env(ECO_IN)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# ASAP7 has one set of extraction rules, so the routed block's SPEF serves both corners.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(DONT_USE_CELLS)]} { set_dont_use $::env(DONT_USE_CELLS) }

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before the edits"

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# PORT BUFFERS
# A port that meets a register or gate with no buffer between gets one beside its pin, as sign-off's port rule asks.
set buffer_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
if {$buffer_master eq "NULL"} { error "eco: no cell $::env(ECO_PORT_BUFFER)" }
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$port getName] in $::env(ECO_CLOCK_PORTS)} continue
  set others [lmap iterm [$net getITerms] { set iterm }]
  if {[llength $others] == 0} continue
  set buffered 1
  foreach iterm $others {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {$buffered && [llength $others] == 1} continue
  set name [string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block $buffer_master eco_port_$name]
  set port_net [odb::dbNet_create $block eco_port_net_$name]
  $port disconnect
  $port connect $port_net
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "eco: buffer [$buffer getName] at [$port getName]"
}
global_connect

# SLEW, CAPACITANCE AND HOLD
# Repair reads the routed parasitics; the nets that it adds have none until they are routed (EST-0027).
# Hold is repaired to ECO_HOLD_MARGIN: the flow's own margin (HOLD_SLACK_MARGIN) took about 120 endpoints that already
# passed sign-off and 254 nets into the incremental route (run 25), whose passes then did not converge.
repair_design -slew_margin 10 -cap_margin 10
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}
global_connect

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
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# CHANGED NETS
set changed [dict create]
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  incr moved
  lappend touched $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getBTerms]] > 0 && [string match eco_port_* [$net getName]]} { dict set changed [$net getName] $net }
}
# A new cell changes its neighbours' pin access, and the router then found no access point on an untouched flop's pin
# beside the new buffer, with that pin's old wire in place (DRT-1231, run 30 trial). The nets of every cell within a
# micron and a row of a new, resized or moved cell are routed again as well, clock nets aside, so that the tree stays.
set halo_x [ord::microns_to_dbu 1.0]
set halo_y [ord::microns_to_dbu 0.27]
set neighbours 0
foreach inst $touched {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] ne "CORE"} continue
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
# ECO_REROUTE_NETS names further nets, such as one whose pin had no access point in an earlier attempt.
# Names are taken word by word, escapes included, as the database spells them.
foreach name [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : {}}]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  dict set changed $name $net
}
# ECO_FULL_ROUTE = 1 routes every net again from the incremental global route's guides: the router's passes rework
# the whole block anyway (runs 25 and 30), and a block without old wires gives it no pin whose access was computed
# for a neighbourhood that has since changed. Placement and the tree's cells stay as the edits leave them.
if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) eq "1"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $port_buffers port buffers, $moved new, resized or moved cells, $neighbours cells beside them, [dict size $changed] nets routed again"

# ROUTING
# Should a pin still have no access point, its net loses its wire too and the route starts again, three times at most.
global_route -end_incremental
set attempt 0
while {[catch {detailed_route -output_drc $::env(ECO_OUT_DIR)/eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1} message]} {
  incr attempt
  set log [open $::env(ECO_OUT_DIR)/eco.log r]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$attempt > 3 || [llength $pins] == 0} { error "eco: detailed route stopped: $message" }
  # The router prints the pin by its name in the database, escapes included.
  set pin [lindex $pins end]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $pin, which has no access point" }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "eco: [$net getName] at $pin has no access point; it loses its wire, and the route starts again"
}
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose
# The database is written before extraction: extract_parasitics rewrites every wire and drops the router's patch
# rectangles, the minimum-area fixes, which sign-off's routing and drc checks then miss (run 31: 16,794 Min_Area
# markers on M2; on a small test block, 507 patches before extraction and 0 after, record 021).
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_state "after the edits, on extracted parasitics"

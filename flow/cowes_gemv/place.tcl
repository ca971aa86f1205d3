set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] .. common buffers.tcl]
source [file join [file dirname [file normalize [info script]]] repeaters.tcl]
# Before the chains, which are stitched by location.
source [file join [file dirname [file normalize [info script]]] gather.tcl]

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Rows of flops ten cell rows high, taken in alternating directions, upward or downward.
proc snake {flops direction} {
  set rows [expr {round(2.7 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $rows}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst [expr {$direction eq "up" ? $row : -$row}] $along]
  }
  return [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
}

# Up the west half of a band of flops and down its east half, so that the chain ends at the south edge's scan pins.
proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [snake [lrange $flops 0 [expr {$half - 1}]] up] [snake [lrange $flops $half end] down]]
}

# Walks back from a scan output port through its port buffers. Returns the pin nearest the driver and that driver.
proc scan_out_sink {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { error "scan: no port scan_out\[$chain\]" }
  set sink $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return [list $sink $driver] }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  return [list $sink NULL]
}

# SCAN FLOPS BY CLOCK
foreach cell [all_registers -clock noc_clk -cells] { set noc_clocked([sta::sta_to_db_inst $cell]) 1 }
set core_flops {}
set noc_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[info exists noc_clocked($inst)]} {
    lappend noc_flops [list $inst {*}[$inst getLocation]]
  } else {
    lappend core_flops [list $inst {*}[$inst getLocation]]
  }
}
if {[llength $core_flops] < 8 || [llength $noc_flops] < 2} {
  error "scan: [llength $core_flops] core_clk and [llength $noc_flops] noc_clk scan flops"
}

# CHAINS
# Chains 0 to 3 continue from the last partition's scan outputs through a vertical band each of the core_clk flops.
# Chain 4 runs from scan_in[4] through the noc_clk flops.
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 5} {incr chain} {
  lassign [scan_out_sink $block $chain] sink driver
  if {$chain < 4} {
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} { error "scan: scan_out\[$chain\] does not come from a partition" }
    set previous [$sink getNet]
    set order [chain_order [lrange $core_flops [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]]
  } else {
    # The RTL ties scan_out[4] low. The tie goes, and the port, or its buffer, takes the chain.
    if {$driver ne "NULL"} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} { error "scan: scan_out\[4\] is driven by [[$driver getInst] getName]" }
      odb::dbInst_destroy [$driver getInst]
    }
    set port [$block findBTerm "scan_in\[4\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[4\]"]
      $port connect $previous
    }
    set order [chain_order $noc_flops]
  }
  set net [$sink getNet]
  if {$net ne "NULL"} {
    $sink disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  foreach item $order {
    set inst [lindex $item 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [output_net $block [$inst findITerm QN]]
    puts $report "$chain [$inst getName]"
  }
  # A port that the RTL tied low got no port buffer in the floorplan: give it one, so that no flop drives the port.
  if {[string match *dbBTerm* $sink]} {
    set sink [[port_buffer $block $sink "scan_out_buffer_$chain" "scan_out_port_$chain"] findITerm A]
  }
  $sink connect $previous
  puts "scan: chain $chain has [llength $order] top flops"
}
close $report

# SCAN ENABLE AND TEST MODE
# Every stage holds both at 0 (HOLD_TEST_PINS), so repair_design leaves their nets alone: each gets its own tree here,
# sized for the shift mode's slew, and repeaters on its upper nets, which cross the die (flow/cowes_gemv/repeaters.tcl).
foreach port {scan_en test_mode} {
  set root [fanout_tree_port_net $port]
  fanout_tree $root "${port}_tree" BUFx4_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L 12
  repeat_fanout_tree $root "${port}_tree" BUFx8_ASAP7_75t_L 120
}
global_connect

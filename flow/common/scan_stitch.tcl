set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] buffers.tcl]
set chains $::env(SCAN_CHAINS)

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

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set count [llength $flops]
if {$count < 2 * $chains} { error "scan: only $count scan flops for $chains chains" }
set flops [lsort -integer -index 1 $flops]

# CHAINS
# Each chain takes a vertical band of flops, up its left half from scan_in and down its right half to scan_out.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set port_buffers 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [snake [lrange $band 0 [expr {$half - 1}]] up] [snake [lrange $band $half end] down]]

  # The RTL leaves scan_in unread, so the port buffering before global placement passed it by. A port buffer beside the
  # port drives the chain, so that its first flop does not meet the port itself.
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { error "scan: no port scan_in\[$chain\]" }
  set previous [input_port_buffer $block $port "scan_in_buffer_$chain" "scan_in_port_$chain"]
  incr port_buffers
  foreach item $order {
    set inst [lindex $item 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [output_net $block [$inst findITerm QN]]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties scan_out low. Drop the tie and drive the port, or its port buffer, from the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { error "scan: no port scan_out\[$chain\]" }
  set sink $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy [$driver getInst]
      break
    }
    if {![string match BUF* $master]} { error "scan: scan_out\[$chain\] is driven by $master" }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  if {$net ne "NULL"} {
    $sink disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  # A port that the RTL tied low got no port buffer in the floorplan. Give it one beside the port, so that no flop
  # drives the port's load itself; detailed placement legalizes it.
  if {$sink eq $port} {
    set buffer [port_buffer $block $port "scan_out_buffer_$chain" "scan_out_port_$chain"]
    set sink [$buffer findITerm A]
    incr port_buffers
  }
  $sink connect $previous
  puts "scan: chain $chain has [llength $order] flops"
}
close $report
if {$port_buffers > 0} {
  global_connect
  puts "scan: $port_buffers scan_in and scan_out port buffers added"
}

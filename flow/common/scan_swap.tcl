set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]
set test_mode [port_net $block test_mode]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# SCAN FLOPS
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  set name [$inst getName]
  if {[lsearch -glob $excluded $name] >= 0} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master -> edge drive]} {
    error "scan: $name is a $master, which has no scan twin"
  }
  set twin [$db findMaster SDF$edge$drive]
  if {$twin eq "NULL"} { error "scan: no master SDF$edge$drive" }

  # odb swaps only masters with the same pins, so the scan flop replaces the flop under its name.
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis tied each gate's test enable low. test_mode now opens every gate for shift and capture.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $test_mode
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $tie
  }
  incr gates
}

puts "scan: $swapped flops swapped, $kept left out, $gates clock gates on test_mode"
if {$swapped == 0} { error "scan: no flop swapped" }

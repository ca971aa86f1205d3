# SRAM CLOCKS
# Each SRAM is clocked from the branch of the register nearest its clock pin, on the ungated tree of the net it left.
proc register_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # The tree builder's dummy loads drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[register_clock_pins $output] }
    } elseif {[string match SDF* $master]} {
      lappend found $iterm
    }
  }
  return $found
}

set block [ord::get_db_block]
set sram_count 0
foreach {name net_name} $::sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  foreach register [register_clock_pins [$block findNet $net_name]] {
    lassign [[$register getInst] getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} { error "cts: no register on $net_name for $name" }

  # The SRAM's 25 fF clock pin gets a buffer of its own beside the leaf buffer, driven from the leaf's input. It is then clocked about with its registers and slows no branch.
  set leaf [$nearest getNet]
  set driver NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { error "cts: [$leaf getName] has no buffer" }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] clkbuf_sram_$sram_count]
  set net [odb::dbNet_create $block clknet_sram_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked by [$buffer getName] from [[[$driver findITerm A] getNet] getName], beside [$driver getName]"
  incr sram_count
}
global_connect
estimate_parasitics -placement

# TIMING REPAIR
# The SDC is read again with the tree built, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Hold repair on the scan inputs takes about a fifth of the cell count in buffers, the stock cap.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose

set block [ord::get_db_block]
set ::tap_nets {}
foreach net [$block getNets] {
  if {[regexp {^clock_(gate_)?tap_[0-9]+_[0-9]+$} [$net getName]]} { lappend ::tap_nets [$net getName] }
}
if {[llength $::tap_nets] == 0} { error "cts: no clock tap net" }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest rising arrival at a pin at the slow corner, in ps.
proc rise_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne [lindex $::env(CORNERS) 0]} continue
    set time [$path arrival]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { error "cts: no clock arrival at [get_full_name $pin]" }
  return [expr {$latest * 1e12}]
}

# The tap net above a clock pin, found through buffers, inverters and clock gates.
proc tap_above {iterm} {
  set net [$iterm getNet]
  set walked {}
  set tap ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[lsearch -exact $::tap_nets $name] >= 0} { set tap $name; break }
    if {[info exists ::tap_cache($name)]} { set tap $::tap_cache($name); break }
    lappend walked $name
    set driver NULL
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $walked { set ::tap_cache($name) $tap }
  return $tap
}

# The clock gate above a clock pin, found through buffers and inverters.
proc gate_above {iterm} {
  set net [$iterm getNet]
  set walked {}
  set gate ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[lsearch -exact $::tap_nets $name] >= 0} break
    if {[info exists ::gate_cache($name)]} { set gate $::gate_cache($name); break }
    lappend walked $name
    set driver NULL
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq "NULL"} break
    if {[$driver findITerm GCLK] ne "NULL"} { set gate [$driver getName]; break }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $walked { set ::gate_cache($name) $gate }
  return $gate
}

# Mean arrival of the registers under each tap, in ps. The registers under each clock gate are gathered in
# ::gate_arrivals, by tap.
proc tap_arrivals {} {
  report_worst_slack -max
  array unset ::tap_cache
  array unset ::gate_cache
  set sums {}
  set gates {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set tap [tap_above $iterm]
    if {$tap eq ""} continue
    set arrival [rise_arrival $pin]
    dict lappend sums $tap $arrival
    set gate [gate_above $iterm]
    if {$gate ne ""} { dict update gates $tap branches { dict lappend branches $gate $arrival } }
  }
  set ::gate_arrivals {}
  dict for {tap branches} $gates {
    dict for {gate values} $branches {
      dict set ::gate_arrivals $tap $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  set means {}
  foreach tap $::tap_nets {
    if {![dict exists $sums $tap]} { error "cts: no register under $tap" }
    set values [dict get $sums $tap]
    dict set means $tap [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $means
}

# PARTITION LATENCY
# The partition's view gives the clock pin to register latency as min_clock_tree_path and max_clock_tree_path.
set view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *lane_bank_slow.lib]
if {$view eq ""} { error "cts: no slow lane_bank view in ADDITIONAL_LIBS" }
set file [open $view]
set text [read $file]
close $file
set start [string first {pin("core_clk")} $text]
if {$start < 0} { error "cts: no core_clk pin in $view" }
set clock_pin [string range $text $start [expr {$start + 2000}]]
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $clock_pin -> ::internal($kind)]} {
    error "cts: no ${kind}_clock_tree_path on core_clk in $view"
  }
}
puts [format "cts: partition latency %.1f to %.1f ps" $::internal(min) $::internal(max)]

# The partitions' mean register arrival, which the trunk's load moves as taps are fed from it.
proc register_target {} {
  report_worst_slack -max
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_part* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    lappend arrivals [rise_arrival [get_pins [$inst getName]/core_clk]]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + ($::internal(min) + $::internal(max)) / 2}]
  puts [format "cts: partition pins at %.1f to %.1f ps, register target %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  return $target
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The trunk nets above a net, nearest first, each with its arrival in ps.
proc trunk_above {net} {
  set found {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clock_trunk_* [$driver getName]]} break
    lappend found [list $net [rise_arrival [get_pins [$driver getName]/Y]]]
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# TAP POINTS AND DELAYS
# A late tap is fed from the trunk net that comes earlier by its lateness, with its feed buffer moved beside that
# net's driver so that the trunk takes no more wire. An early tap gets delay buffers ahead of its tap buffer.
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
if {$::delay_master eq "NULL"} { error "cts: no cell $::env(CLOCK_DELAY_BUFFER)" }
set step $::env(CLOCK_DELAY_STEP)
set ::delay_count 0

# Delay buffers in front of a clock input, placed on its cell.
proc delay_before {input count} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $::delay_master clock_delay_${::delay_count}_buffer]
    set net [odb::dbNet_create $block clock_delay_$::delay_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$input getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr ::delay_count
  }
}

set rounds 6
for {set round 0} {$round < $rounds} {incr round} {
  set target [register_target]
  set means [tap_arrivals]

  # Clock gate branches
  # The tree builder does not balance the branches of a tap's clock gates against each other, so the early gates
  # get delay buffers ahead of their clock input, up to the latest gate of the tap. The tap itself is aimed in a
  # later round.
  set balanced {}
  if {$round < 2} {
    dict for {tap gates} $::gate_arrivals {
      if {[dict size $gates] < 2} continue
      set latest [tcl::mathfunc::max {*}[dict values $gates]]
      dict for {gate mean} $gates {
        set buffers [expr {int(floor(($latest - $mean) / $step + 0.5))}]
        if {$buffers <= 0} continue
        delay_before [[$block findInst $gate] findITerm CLK] $buffers
        dict incr balanced $tap $buffers
      }
      if {[dict exists $balanced $tap]} {
        puts [format "cts: round %d, %s clock gates balanced to %.1f ps with %d delay buffers" $round $tap $latest \
          [dict get $balanced $tap]]
      }
    }
  }

  # Taps
  set inserted {}
  set moved 0
  dict for {tap figures} $means {
    lassign $figures mean low high count
    set buffers [expr {int(floor(($target - $mean) / $step + 0.5))}]
    puts [format "cts: round %d, %-16s %5d registers, %6.1f to %6.1f ps, mean %6.1f" $round $tap $count $low $high $mean]
    if {$round == $rounds - 1 || [dict exists $balanced $tap]} continue
    set tap_buffer [driver_of [$block findNet $tap]]
    if {$buffers < 0} {
      set feed [driver_of [[$tap_buffer findITerm A] getNet]]
      while {[string match clock_delay_* [$feed getName]]} { set feed [driver_of [[$feed findITerm A] getNet]] }
      set source [[$feed findITerm A] getNet]
      set candidates [trunk_above $source]
      set wanted [expr {[lindex $candidates 0 1] - ($mean - $target)}]
      set best [lindex $candidates 0]
      foreach candidate $candidates {
        if {abs([lindex $candidate 1] - $wanted) < abs([lindex $best 1] - $wanted)} { set best $candidate }
      }
      if {[lindex $best 0] ne $source} {
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect [lindex $best 0]
        $feed setLocation {*}[[driver_of [lindex $best 0]] getLocation]
        puts [format "cts: %s fed from %s at %.1f ps" $tap [[lindex $best 0] getName] [lindex $best 1]]
        incr moved
      }
      continue
    }
    if {$buffers == 0} continue
    delay_before [$tap_buffer findITerm A] $buffers
    puts "cts: $tap gets $buffers delay buffers"
    dict set inserted $tap [list $mean $buffers]
  }
  if {[dict size $inserted] == 0 && $moved == 0 && [dict size $balanced] == 0} break
  estimate_parasitics -placement
  if {[dict size $inserted] == 0} continue
  set gains {}
  set after [tap_arrivals]
  dict for {tap figures} $inserted {
    lassign $figures before buffers
    lappend gains [expr {([lindex [dict get $after $tap] 0] - $before) / $buffers}]
  }
  set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  puts [format "cts: a delay buffer adds %.1f ps" $step]
}
puts "cts: $::delay_count delay buffers"
global_connect
detailed_placement

# TIMING REPAIR
# The SDC is read again with the tree built, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup

# Hold repair stops at 10% more cells, which the tool reports as an error (RSZ-0060) with the buffers kept. At 5% it
# stopped at -71 ps after 3,300 buffers on scan inputs, with a cloned clock gate 330 ps early among the cluster's
# registers (run 15); the cloning is off since.
# The platform bars every *xp* cell, the HB delay cells among them. Hold repair may use those: on scan inputs, where a
# miss of 70 to 85 ps at FF took six to seven BUFx2 each and the 10% cap stopped repair at -43 ps with 6,711 buffers
# (run 21 trial).
set delay_cells [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_*}]
if {[llength $delay_cells] == 0} { error "cts: no HB delay cells in the libraries" }
unset_dont_use $delay_cells
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  puts "cts: hold repair stopped: $message"
}
set_dont_use $delay_cells

# Repair's buffers join the supplies here, since the stage's own global_connect ran before them.
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
set report [open $::env(REPORTS_DIR)/clock_tree.txt w]
dict for {tap figures} [tap_arrivals] {
  lassign $figures mean low high count
  puts $report [format "%-16s %5d registers %6.1f to %6.1f ps, mean %6.1f" $tap $count $low $high $mean]
}
close $report
foreach corner $::env(CORNERS) {
  puts "cts: clock latency at $corner, partitions' registers included"
  report_clock_latency -clocks {core_clk noc_clk} -scenes $corner -include_internal_latency
  report_clock_skew -setup -scenes $corner -include_internal_latency
  puts "cts: clock latency at $corner, the top's registers and the partition pins"
  report_clock_latency -clocks core_clk -scenes $corner
}

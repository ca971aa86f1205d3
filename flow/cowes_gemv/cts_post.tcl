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

# FEED REPEATERS
# A feed moved to an earlier trunk net stands beside that net's driver, up to 415 um from its tap (run 36 trial: the
# feed of clock_gate_tap_4_1 beside clock_trunk_1 in the south band, its tap in the north band). Unbuffered, that wire
# took 294 ps at FF, about what it takes at SS, while the cells around it speed up by half, so the branch came late at
# FF only: hold misses of up to -124 ps at its registers after hold repair. The feed therefore drives a chain of trunk
# buffers, one every CLOCK_TRUNK_SPACING, along the bands and channels, whose delay follows the corners as the rest of
# the tree does. The partitions take no cell, so each chain runs along a band or the middle channel (horizontal) and a
# vertical channel or the west band (vertical).
set ::feed_count 0
set ::partition_boxes {}
foreach inst [$block getInsts] {
  if {![string match u_part* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::partition_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set ::row_spans [lsort -real -index 0 -unique [lmap box $::partition_boxes { list [lindex $box 1] [lindex $box 3] }]]
set ::column_spans [lsort -real -index 0 -unique [lmap box $::partition_boxes { list [lindex $box 0] [lindex $box 2] }]]
if {[llength $::row_spans] != 2 || [llength $::column_spans] != 4} { error "cts: partitions not in two rows of four" }
# Horizontal lanes: the south band, the middle channel and the north band; vertical ones: the west band and the three
# channels between the columns.
set die [$block getDieArea]
set ::vertical_lanes [list [expr {[lindex $::column_spans 0 0] / 2}]]
foreach left [lrange $::column_spans 0 end-1] right [lrange $::column_spans 1 end] {
  lappend ::vertical_lanes [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}
set ::horizontal_lanes [list [expr {[lindex $::row_spans 0 0] / 2}] \
  [expr {([lindex $::row_spans 0 1] + [lindex $::row_spans 1 0]) / 2}] \
  [expr {([lindex $::row_spans 1 1] + [microns [$die yMax]]) / 2}]]

# Whether a horizontal line at y (a vertical one at x) runs clear of the partitions.
proc clear_y {y} {
  foreach span $::row_spans { if {$y > [lindex $span 0] && $y < [lindex $span 1]} { return 0 } }
  return 1
}
proc clear_x {x} {
  foreach span $::column_spans { if {$x > [lindex $span 0] && $x < [lindex $span 1]} { return 0 } }
  return 1
}
proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values { if {abs($value - $target) < abs($best - $target)} { set best $value } }
  return $best
}

# Corner points of a path from x0 y0 to x1 y1 that stays off the partitions.
proc clear_path {x0 y0 x1 y1} {
  set h0 [clear_y $y0]
  set h1 [clear_y $y1]
  set v0 [clear_x $x0]
  set v1 [clear_x $x1]
  if {$h0 && $h1} {
    if {[nearest $::horizontal_lanes $y0] == [nearest $::horizontal_lanes $y1]} {
      return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    }
    set best ""
    foreach lane $::vertical_lanes {
      set length [expr {abs($x0 - $lane) + abs($lane - $x1)}]
      if {$best eq "" || $length < $best} { set best $length; set lane_x $lane }
    }
    return [list [list $x0 $y0] [list $lane_x $y0] [list $lane_x $y1] [list $x1 $y1]]
  }
  if {$v0 && $h1} { return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]] }
  if {$h0 && $v1} { return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] }
  if {$v0 && $v1} {
    set lane_y [nearest $::horizontal_lanes [expr {($y0 + $y1) / 2}]]
    return [list [list $x0 $y0] [list $x0 $lane_y] [list $x1 $lane_y] [list $x1 $y1]]
  }
  error "cts: no clear path from $x0 $y0 to $x1 $y1"
}

# Repeaters on the net of a feed buffer up to the cell whose input it drives, one every CLOCK_TRUNK_SPACING along a
# clear path. Each repeater's net takes the trunk's rule.
proc feed_repeaters {feed consumer} {
  set block [ord::get_db_block]
  lassign [$feed getLocation] x0 y0
  lassign [$consumer getLocation] x1 y1
  set points [clear_path [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {int(ceil($length / $::env(CLOCK_TRUNK_SPACING) - 1e-6))}]
  set input [$consumer findITerm A]
  set net [[$feed findITerm Y] getNet]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set remaining [expr {$stage * $length / $stages}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from xa ya
      lassign $to xb yb
      set span [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$remaining <= $span + 1e-6} {
        set fraction [expr {$span > 0 ? $remaining / $span : 1.0}]
        set x [expr {$xa + $fraction * ($xb - $xa)}]
        set y [expr {$ya + $fraction * ($yb - $ya)}]
        break
      }
      set remaining [expr {$remaining - $span}]
    }
    set repeater [odb::dbInst_create $block $::trunk_master clock_feed_${::feed_count}_buffer]
    set out [odb::dbNet_create $block clock_feed_$::feed_count]
    incr ::feed_count
    $out setSigType CLOCK
    $input disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $input connect $out
    $repeater setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $repeater setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net [$out getName]
    set net $out
  }
  return [expr {$stages - 1}]
}

# Takes a feed's repeaters off again, before the feed moves once more. consumer is the cell that the chain drives.
proc remove_feed_repeaters {feed consumer} {
  set input [$consumer findITerm A]
  set repeaters {}
  set driver [driver_of [$input getNet]]
  while {$driver ne $feed} {
    if {![string match clock_feed_* [$driver getName]]} { error "cts: [$driver getName] between a feed and its tap" }
    lappend repeaters $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {[llength $repeaters] == 0} return
  $input disconnect
  $input connect [[$feed findITerm Y] getNet]
  foreach repeater $repeaters {
    set out [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out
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
      # The first cell below the feed's chain: the tap buffer, or the first of its delay buffers.
      set consumer $tap_buffer
      set feed [driver_of [[$tap_buffer findITerm A] getNet]]
      while {[string match clock_delay_* [$feed getName]]} {
        set consumer $feed
        set feed [driver_of [[$feed findITerm A] getNet]]
      }
      while {[string match clock_feed_* [$feed getName]]} { set feed [driver_of [[$feed findITerm A] getNet]] }
      set source [[$feed findITerm A] getNet]
      set candidates [trunk_above $source]
      set wanted [expr {[lindex $candidates 0 1] - ($mean - $target)}]
      set best [lindex $candidates 0]
      foreach candidate $candidates {
        if {abs([lindex $candidate 1] - $wanted) < abs([lindex $best 1] - $wanted)} { set best $candidate }
      }
      if {[lindex $best 0] ne $source} {
        remove_feed_repeaters $feed $consumer
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect [lindex $best 0]
        $feed setLocation {*}[[driver_of [lindex $best 0]] getLocation]
        set repeaters [feed_repeaters $feed $consumer]
        puts [format "cts: %s fed from %s at %.1f ps, %d repeaters" $tap [[lindex $best 0] getName] [lindex $best 1] \
          $repeaters]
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
set repeaters 0
foreach inst [$block getInsts] { if {[string match clock_feed_* [$inst getName]]} { incr repeaters } }
puts "cts: $::delay_count delay buffers, $repeaters feed repeaters ($::feed_count placed, the rest taken off again)"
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

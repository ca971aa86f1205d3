set failures 0
proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

# Loads reached from a net through buffers, as instance/pin names and port names.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend found {*}[loads_of $next] }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach port [$net getBTerms] { lappend found [$port getName] }
  return $found
}

if {[catch {
  foreach name {CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$::env(CHECK_ODB) holds no block" }

  set settings {}
  set config [open $::env(CHECK_CONFIG)]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
  }
  close $config
  foreach key {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS} {
    if {![dict exists $settings $key]} { error "$::env(CHECK_CONFIG) sets no $key" }
  }

  # FLOW SETTINGS
  # Signals stop at M5 and M6 carries only the supply straps, so that the top can route M6 and M7 over the partition.
  judge [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M5"}] "signals route up to M5 ([dict get $settings MAX_ROUTING_LAYER])"
  judge [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2"}] "signals route from M2, above the M1 rails ([dict get $settings MIN_ROUTING_LAYER])"
  set die [box_of [$block getDieArea]]
  set die_microns [lmap value $die { expr {round([microns $value] * 1000) / 1000.0} }]
  set configured [lmap value [dict get $settings DIE_AREA] { expr {round($value * 1000) / 1000.0} }]
  judge [expr {$die_microns eq $configured}] "die is DIE_AREA ($die_microns)"
  lassign $die die_left die_bottom die_right die_top

  # UTILIZATION
  set core [box_of [$block getCoreArea]]
  lassign $core core_left core_bottom core_right core_top
  set core_area [expr {[microns [expr {$core_right - $core_left}]] * [microns [expr {$core_top - $core_bottom}]]}]
  set used 0.0
  set unplaced 0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
  }
  judge [expr {$unplaced == 0}] "every instance placed ($unplaced not)"
  set utilization [expr {100.0 * $used / $core_area}]
  judge [expr {abs($utilization - 53.0) <= 6.0}] [format "utilization %.1f%% within 6 points of 53%%" $utilization]

  # KEEP-OUTS
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    foreach cell $cells {
      if {[overlaps $keep_out [box_of [$cell getBBox]]]} { incr intruders }
    }
  }
  judge [expr {$intruders == 0}] "no cell inside a macro's keep-out ($intruders inside)"

  # MACROS
  set data {}
  set tags {}
  foreach macro $macros {
    set bbox [box_of [$macro getBBox]]
    set pin [box_of [[$macro findITerm clk] getBBox]]
    set entry [list [lindex $bbox 0] $macro $bbox $pin [$macro getOrient]]
    switch [[$macro getMaster] getName] {
      fakeram_256x64 { lappend data $entry }
      fakeram_32x46 { lappend tags $entry }
    }
  }
  set data [lsort -integer -index 0 $data]
  set tags [lsort -integer -index 0 $tags]
  judge [expr {[llength $data] == 4 && [llength $tags] == 2 && [llength $macros] == 6}] \
    "four data and two tag SRAMs ([llength $data], [llength $tags] of [llength $macros])"
  judge [expr {[lmap entry $data { lindex $entry 4 }] eq {MY R0 MY R0}}] \
    "data SRAMs MY R0 MY R0 ([lmap entry $data { lindex $entry 4 }])"
  judge [expr {[lmap entry $tags { lindex $entry 4 }] eq {MY R0}}] "tag SRAMs MY R0 ([lmap entry $tags { lindex $entry 4 }])"
  foreach {left right} [concat [lrange $data 0 1] [lrange $data 2 3] $tags] {
    lassign $left left_x left_inst left_box left_pin
    lassign $right right_x right_inst right_box right_pin
    set gap [microns [expr {[lindex $right_box 0] - [lindex $left_box 2]}]]
    set facing [expr {[lindex $left_pin 2] == [lindex $left_box 2] && [lindex $right_pin 0] == [lindex $right_box 0]}]
    judge [expr {$facing && abs($gap - 8.0) < 0.01}] \
      [format "%s and %s face each other across %.3f um" [$left_inst getName] [$right_inst getName] $gap]
  }
  set data_top [tcl::mathfunc::max {*}[lmap entry $data { lindex $entry 2 3 }]]
  set tag_bottom [tcl::mathfunc::min {*}[lmap entry $tags { lindex $entry 2 1 }]]
  judge [expr {$tag_bottom > $data_top && $data_top > ($die_top + $die_bottom) / 2}] \
    "data SRAMs in the north half, tag SRAMs between them and the inner edge"

  # PINS
  set north {core_clk cmd_* rd_*}
  set south {req_* ret_* fill_* act_* delta_* wake_* core_rst_n scan_* test_mode}
  set misplaced {}
  set supply_layers {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$port getSigType] in {POWER GROUND}} {
          dict set supply_layers $layer 1
          continue
        }
        set edge [expr {[$box yMax] == $die_top ? "north" : [$box yMin] == $die_bottom ? "south" : "other"}]
        set wanted none
        foreach pattern $north { if {[string match $pattern $name]} { set wanted north } }
        foreach pattern $south { if {[string match $pattern $name]} { set wanted south } }
        if {$edge ne $wanted || $layer ni {M4 M5}} { lappend misplaced "$name ($edge, $layer)" }
        if {$name eq "core_clk"} { set clock_x [expr {([$box xMin] + [$box xMax]) / 2}] }
      }
    }
  }
  judge [expr {[llength $misplaced] == 0}] "signal pins on their edges ([llength $misplaced] not: [lrange $misplaced 0 4])"
  judge [expr {[info exists clock_x] && abs([microns [expr {$clock_x - ($die_left + $die_right) / 2}]]) < 1.0}] \
    "core_clk at the middle of the inner edge"
  judge [expr {[dict keys $supply_layers] eq {M6}}] "supply pins on M6 ([dict keys $supply_layers])"

  # ROUTING LAYERS
  set high {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [$box getTechLayer]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getTopLayer]
        } else {
          set layer [[$box getBlockVia] getTopLayer]
        }
        if {[$layer getRoutingLevel] > 6} { dict set high [$layer getName] 1 }
      }
    }
  }
  judge [expr {[dict size $high] == 0}] "no supply wire above M6 ([dict keys $high])"

  # SCAN
  set plain {}
  set flops {}
  set gates {}
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match DFF* $master]} { lappend plain [$cell getName] }
    if {[string match SDF* $master]} { lappend flops $cell }
    if {[string match ICG* $master]} { lappend gates $cell }
  }
  judge [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] not: [lrange $plain 0 2])"
  set enable_loads [loads_of [[$block findBTerm scan_en] getNet]]
  set off_enable {}
  foreach flop $flops {
    if {"[$flop getName]/SE" ni $enable_loads} { lappend off_enable [$flop getName] }
  }
  judge [expr {[llength $flops] > 0 && [llength $off_enable] == 0}] \
    "scan_en reaches every scan flop ([llength $off_enable] of [llength $flops] not)"
  set test_loads [loads_of [[$block findBTerm test_mode] getNet]]
  set off_test {}
  foreach gate $gates {
    if {"[$gate getName]/SE" ni $test_loads} { lappend off_test [$gate getName] }
  }
  judge [expr {[llength $off_test] == 0}] "test_mode reaches every clock gate's SE ([llength $off_test] of [llength $gates] not)"

  set chains [dict get $settings SCAN_CHAINS]
  set stitched {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL"} {
      set next [lsearch -all -inline -glob [loads_of $net] */SI]
      set out [lsearch -inline -glob [loads_of $net] scan_out*]
      if {$out ne ""} {
        set end $out
        break
      }
      if {[llength $next] != 1} break
      set flop [$block findInst [file dirname [lindex $next 0]]]
      if {[dict exists $stitched [$flop getName]]} break
      dict set stitched [$flop getName] $chain
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    judge [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\] ($end)"
  }
  judge [expr {[dict size $stitched] == [llength $flops]}] "chains hold every scan flop once ([dict size $stitched] of [llength $flops])"
  judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced ($lengths)"
} message]} {
  puts "CHECK ERROR: $message"
  exit 2
}

if {$failures} {
  puts "CHECK FAIL: $failures failed"
  exit 1
}
puts "CHECK PASS"
exit 0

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

proc microns {value} { return [ord::dbu_to_microns $value] }

proc box_of {box} { return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }] }

# Routing layers of a net's wire, by name: each path and the two metals of each via.
# One decoder serves every wire. Deleting a decoder by hand freed it twice and crashed openroad on a routed partition.
set ::decoder [odb::dbWireDecoder]

proc wire_layers {wire} {
  set layers {}
  set decoder $::decoder
  $decoder begin $wire
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$operation == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict set layers [[$via getTopLayer] getName] 1
      dict set layers [[$via getBottomLayer] getName] 1
    } elseif {$operation == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict set layers [[$via getTopLayer] getName] 1
      dict set layers [[$via getBottomLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# Edge of the die that a pin box touches.
proc pin_edge {box die} {
  lassign $box x0 y0 x1 y1
  lassign $die left bottom right top
  if {abs($y1 - $top) < 0.001} { return north }
  if {abs($y0 - $bottom) < 0.001} { return south }
  if {abs($x0 - $left) < 0.001} { return west }
  if {abs($x1 - $right) < 0.001} { return east }
  return inside
}

if {[catch {
  foreach name {TARGETS_ODB TARGETS_LEVEL} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  set level $::env(TARGETS_LEVEL)
  if {$level ni {lane_bank cowes_gemv}} { error "TARGETS_LEVEL is $level, not lane_bank or cowes_gemv" }
  if {![file readable $::env(TARGETS_ODB)]} { error "cannot read $::env(TARGETS_ODB)" }
  read_db $::env(TARGETS_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$::env(TARGETS_ODB) holds no block" }
  if {[$block getName] ne $level} { error "$::env(TARGETS_ODB) holds [$block getName], not $level" }
  set die [box_of [$block getDieArea]]
  lassign $die die_left die_bottom die_right die_top
  puts "targets of $level in $::env(TARGETS_ODB)"

  # UTILIZATION
  if {$level eq "lane_bank"} {
    lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    if {$cell_area == 0.0} { error "no standard cells in $level" }
    # The planned 53% counts the SRAMs with the cells, as the flow reports it.
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set free_share [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    judge [expr {$utilization >= 48.0 && $utilization <= 58.0}] [format \
      "utilization %.1f%%, cells without fill %.0f um2 and macros %.0f um2 over core %.0f um2 (cells %.1f%% of the area left by macros), planned 53%%, bar 48%% to 58%%" \
      $utilization $cell_area $macro_area $core_area $free_share]
  }

  # PARTITIONS
  if {$level eq "cowes_gemv"} {
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "lane_bank"} { lappend partitions [list [$inst getName] {*}[box_of [$inst getBBox]]] }
    }
    if {[llength $partitions] != 8} { error "[llength $partitions] lane_bank partitions, not eight" }
    set rows [lsort -real -unique [lmap partition $partitions { lindex $partition 2 }]]
    if {[llength $rows] != 2} { error "partitions stand in [llength $rows] rows, not two" }
    set south_row [lsort -real -index 1 [lsearch -all -inline -real -index 2 $partitions [lindex $rows 0]]]
    set north_row [lsort -real -index 1 [lsearch -all -inline -real -index 2 $partitions [lindex $rows 1]]]
    if {[llength $south_row] != 4 || [llength $north_row] != 4} { error "rows of [llength $north_row] and [llength $south_row] partitions, not four and four" }

    # CHANNELS
    foreach {name row} [list north $north_row south $south_row] {
      set gaps {}
      for {set i 1} {$i < 4} {incr i} {
        lappend gaps [expr {[lindex $row $i 1] - [lindex $row [expr {$i - 1}] 3]}]
      }
      judge [expr {[tcl::mathfunc::min {*}$gaps] > 0.0 && [tcl::mathfunc::max {*}$gaps] <= 12.0}] \
        "vertical channels of the $name row [join [lmap gap $gaps { format %.3f $gap }] {, }] um, at most 12"
    }
    set gaps {}
    for {set i 0} {$i < 4} {incr i} {
      lappend gaps [expr {[lindex $north_row $i 2] - [lindex $south_row $i 4]}]
    }
    judge [expr {[tcl::mathfunc::min {*}$gaps] > 0.0 && [tcl::mathfunc::max {*}$gaps] <= 12.0}] \
      "middle channel [join [lmap gap $gaps { format %.3f $gap }] {, }] um west to east, at most 12"

    # BANDS
    # The flow rounds each band to its row or column grid, so half a micron either way is taken as the plan.
    set array_left [tcl::mathfunc::min {*}[lmap partition $partitions { lindex $partition 1 }]]
    set array_right [tcl::mathfunc::max {*}[lmap partition $partitions { lindex $partition 3 }]]
    set array_bottom [tcl::mathfunc::min {*}[lmap partition $partitions { lindex $partition 2 }]]
    set array_top [tcl::mathfunc::max {*}[lmap partition $partitions { lindex $partition 4 }]]
    foreach {name width planned} [list \
      north [expr {$die_top - $array_top}] 32 \
      south [expr {$array_bottom - $die_bottom}] 32 \
      west [expr {$array_left - $die_left}] 16 \
      east [expr {$die_right - $array_right}] 4] {
      judge [expr {abs($width - $planned) <= 0.5}] [format "%s band %.3f um, planned %d within 0.5" $name $width $planned]
    }

    # OUTLINE
    set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
    judge [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
      [format "die %.3f x %.3f um, aspect %.2f:1, bar 1.8 to 2.2" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect]
  }

  # PINS
  # Each group names its edge and how far from the edge's middle its pins may stand.
  if {$level eq "lane_bank"} {
    set groups {
      inner {core_clk cmd_* rd_*} north any
      outer {req_* ret_* fill_* act_* delta_* wake_* core_rst_n scan_* test_mode} south any
    }
  } else {
    set groups {
      streams {s_axis_act_* m_axis_delta_*} north 100
      axi {m_axi_* noc_clk noc_rst_n} west 80
      clock {core_clk core_rst_n} south southwest
      test {scan_* test_mode} south 60
    }
  }
  set middle_x [expr {($die_left + $die_right) / 2}]
  set middle_y [expr {($die_bottom + $die_top) / 2}]
  set counts [dict create]
  set misplaced [dict create]
  set unknown {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set group ""
    foreach {label patterns edge span} $groups {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern $name]} { lassign [list $label $edge $span] group wanted limit }
      }
    }
    if {$group eq ""} {
      lappend unknown $name
      continue
    }
    dict incr counts $group
    set boxes {}
    foreach pin [$port getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {[llength $boxes] == 0} { dict lappend misplaced $group "$name (no pin)" }
    foreach box $boxes {
      set shape [box_of $box]
      set edge [pin_edge $shape $die]
      set x [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
      set y [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
      # The southwest corner is the part of the south edge in front of the west band.
      if {$limit eq "any"} {
        set inside 1
      } elseif {$limit eq "southwest"} {
        set inside [expr {$x <= $array_left}]
      } elseif {$edge in {north south}} {
        set inside [expr {abs($x - $middle_x) <= $limit}]
      } else {
        set inside [expr {abs($y - $middle_y) <= $limit}]
      }
      if {$edge ne $wanted || !$inside} { dict lappend misplaced $group [format "%s (%s, %.1f %.1f)" $name $edge $x $y] }
    }
  }
  judge [expr {[llength $unknown] == 0}] "every signal port in a pin group[expr {[llength $unknown] ? ", [llength $unknown] not: [lrange $unknown 0 4]" : ""}]"
  foreach {label patterns edge span} $groups {
    set where ""
    if {$span eq "southwest"} {
      set where " at the southwest corner"
    } elseif {$span ne "any"} {
      set where " within $span um of the middle"
    }
    set count [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]
    set wrong [expr {[dict exists $misplaced $label] ? [dict get $misplaced $label] : {}}]
    judge [expr {$count > 0 && [llength $wrong] == 0}] \
      "$label pins on the $edge edge$where, $count pins[expr {[llength $wrong] ? ", [llength $wrong] not: [lrange $wrong 0 2]" : ""}]"
  }

  # ROUTING LAYERS
  # The partition's signals stop at M5, and its M6 holds only the supply straps (its supply pins), so that the top can
  # route M6 and M7 over it. The top routes up to M7.
  set allowed [expr {$level eq "lane_bank" ? 5 : 7}]
  set tech [[ord::get_db] getTech]
  set used [dict create]
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    foreach layer [wire_layers $wire] { dict incr used $layer }
  }
  set levels [lsort -integer -index 0 [lmap name [dict keys $used] { list [[$tech findLayer $name] getRoutingLevel] $name }]]
  set above {}
  foreach entry $levels {
    if {[lindex $entry 0] > $allowed} { lappend above [lindex $entry 1] }
  }
  if {$routed == 0} {
    judge 0 "signal wires allowed M1 to M$allowed, but the database holds no routed signal wire"
  } else {
    judge [expr {[llength $above] == 0}] \
      "signal wires of $routed nets on [join [lmap entry $levels { lindex $entry 1 }] { }], allowed M1 to M$allowed"
  }
} message]} {
  puts "FAIL: targets of $::env(TARGETS_LEVEL) could not run: $message"
  exit 2
}

if {$failures} {
  puts "targets of $level: FAIL, $failures failed"
  exit 1
}
puts "targets of $level: PASS"
exit 0

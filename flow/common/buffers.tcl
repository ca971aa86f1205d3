# Buffers that the flow's own repair does not add.

# PORT BUFFER
# A buffer of SCAN_PORT_BUFFER driving the port on a new net, placed at the port and pulled inside the core.
proc port_buffer {block port inst_name net_name} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} { error "scan: no cell $::env(SCAN_PORT_BUFFER)" }
  set buffer [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $port connect $net
  [$buffer findITerm Y] connect $net
  port_buffer_place $block $port $buffer
  return $buffer
}

# Placed at the port and pulled inside the core; detailed placement legalizes it.
proc port_buffer_place {block port buffer} {
  set master [$buffer getMaster]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# INPUT PORT BUFFER
# A buffer of SCAN_PORT_BUFFER read from the input port's net, placed at the port. Returns the new net that it drives.
proc input_port_buffer {block port inst_name net_name} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} { error "scan: no cell $::env(SCAN_PORT_BUFFER)" }
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $master $inst_name]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block $net_name]
  [$buffer findITerm Y] connect $net
  port_buffer_place $block $port $buffer
  return $net
}

# FANOUT TREE
# A buffer tree for a net that the flow's timing holds constant, such as the scan enable in the functional mode, which
# repair_design therefore leaves unbuffered. The sinks are split in halves across the longer side of their bounding box
# until each group has at most LEAF_MAX pins; a buffer at each group's centre drives it. The buffers' inputs are grouped
# the same way, BRANCH_MAX at a time, until the net's own driver has at most BRANCH_MAX loads. Detailed placement
# legalizes the buffers afterwards.

proc fanout_tree_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc fanout_tree_split {sinks max} {
  if {[llength $sinks] <= $max} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$half - 1}]] $max] \
                 [fanout_tree_split [lrange $sorted $half end] $max]]
}

proc fanout_tree {net prefix leaf_cell leaf_max branch_cell branch_max} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[fanout_tree_location $iterm]] }
  }
  set total [llength $sinks]
  set cell $leaf_cell
  set max $leaf_max
  set level 0
  set buffers 0
  while {[llength $sinks] > $branch_max} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "fanout_tree: no cell $cell" }
    set next {}
    set group_index 0
    foreach group [fanout_tree_split $sinks $max] {
      set name "${prefix}_${level}_${group_index}"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set group_net [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $group_net
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr group_index
      incr buffers
    }
    set sinks $next
    set cell $branch_cell
    set max $branch_max
    incr level
  }
  global_connect
  puts "fanout_tree: [$net getName] drives $total pins through $buffers buffers in $level levels"
  return $buffers
}

# The net behind an input port and its input buffer, if the floorplan gave it one.
proc fanout_tree_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "fanout_tree: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} { error "fanout_tree: port $name has no net" }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

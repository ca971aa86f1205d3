# REPEATERS
# The scan enable and test mode trees end in a few buffers spread over the whole die, and their upper nets ran up to
# 600 um from one driver: sign-off read 1.70 ns of slew at the inputs of the scan enable tree's second level (run 29),
# against 320 ps. The flow's repair leaves these nets alone, since every stage holds them constant. Each sink that lies
# more than SPAN um (Manhattan) from its net's driver gets a chain of repeaters of CELL along an L-shaped path, at most
# SPAN um apart, the leg along the longer side first. Repeaters that fall on a partition are moved to the nearest
# channel or band by detailed placement. Returns the number of repeaters.

proc repeater_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc repeat_long_net {net prefix cell span_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "repeaters: no cell $cell" }
  set span [ord::microns_to_dbu $span_um]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver ne "NULL"} {
    lassign [repeater_location $driver] driver_x driver_y
  } else {
    # A net driven by its input port starts at the port's pin.
    set ports [$net getBTerms]
    if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} { error "repeaters: net [$net getName] has no driver" }
    set box [[lindex $ports 0] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count 0
  set chain 0
  foreach sink $sinks {
    lassign [repeater_location $sink] sink_x sink_y
    set dx [expr {$sink_x - $driver_x}]
    set dy [expr {$sink_y - $driver_y}]
    set distance [expr {abs($dx) + abs($dy)}]
    if {$distance <= $span} continue
    set stages [expr {int(ceil(double($distance) / $span)) - 1}]
    set step [expr {double($distance) / ($stages + 1)}]
    set previous $net
    $sink disconnect
    for {set stage 1} {$stage <= $stages} {incr stage} {
      # Distance along the path, the longer leg first.
      set along [expr {$stage * $step}]
      if {abs($dx) >= abs($dy)} {
        set first [expr {min($along, abs($dx))}]
        set x [expr {$driver_x + ($dx < 0 ? -$first : $first)}]
        set second [expr {$along - $first}]
        set y [expr {$driver_y + ($dy < 0 ? -$second : $second)}]
      } else {
        set first [expr {min($along, abs($dy))}]
        set y [expr {$driver_y + ($dy < 0 ? -$first : $first)}]
        set second [expr {$along - $first}]
        set x [expr {$driver_x + ($dx < 0 ? -$second : $second)}]
      }
      set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
      set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
      set name "${prefix}_${chain}_${stage}"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $previous
      incr count
    }
    $sink connect $previous
    incr chain
  }
  return $count
}

# Every net of a fanout tree: its root net and the nets that its buffers drive. A leaf net whose loads lie close to
# their buffer, as the scan enable's do, gets none; the test mode's leaves reach clock gates spread over the die.
proc repeat_fanout_tree {root prefix cell span_um} {
  set block [ord::get_db_block]
  set nets [list $root]
  foreach net [$block getNets] {
    if {[regexp "^${prefix}_\[0-9\]+_\[0-9\]+\$" [$net getName]]} {
      lappend nets $net
    }
  }
  set count 0
  foreach net $nets {
    incr count [repeat_long_net $net "[string map {[ _ ] _} [$net getName]]_repeater" $cell $span_um]
  }
  global_connect
  puts "repeaters: [llength $nets] nets of ${prefix} get $count repeaters of $cell, at most $span_um um apart"
  return $count
}

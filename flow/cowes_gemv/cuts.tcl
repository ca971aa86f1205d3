read_db $::env(CUTS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {value} { return [ord::dbu_to_microns $value] }

# Usable horizontal tracks across the vertical line x from y0 to y1: M4 and M6 tracks that no supply strap covers there,
# at the router's 0.75.
proc usable_tracks {x y0 y1} {
  global block tech
  set free 0
  foreach name {M4 M6} {
    set layer [$tech findLayer $name]
    set clearance [expr {[microns [$layer getSpacing]] + [microns [$layer getWidth]] / 2}]
    set straps {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne $layer} continue
          if {[microns [$box xMin]] > $x || [microns [$box xMax]] < $x} continue
          lappend straps [list [expr {[microns [$box yMin]] - $clearance}] [expr {[microns [$box yMax]] + $clearance}]]
        }
      }
    }
    foreach track [[$block findTrackGrid $layer] getGridY] {
      set y [microns $track]
      if {$y < $y0 || $y > $y1} continue
      set blocked 0
      foreach strap $straps {
        if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} { set blocked 1; break }
      }
      if {!$blocked} { incr free }
    }
  }
  return [expr {int(0.75 * $free)}]
}

# Pin places of a net: placed cell pins, partition pins and ports.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} { return {} }
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } else {
      lassign [$inst getLocation] x y
      lappend points [list [microns $x] [microns $y]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend points [list [microns $x] [microns $y]] }
  }
  return $points
}

# Signal nets with pins on both sides of the line x between y0 and y1, which cross it there.
proc crossing_bits {x y0 y1} {
  global block
  set bits 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set west 0
    set east 0
    foreach point [net_points $net] {
      lassign $point px py
      if {$py < $y0 || $py > $y1} continue
      if {$px < $x} { set west 1 } else { set east 1 }
    }
    if {$west && $east} { incr bits }
  }
  return $bits
}

# REGIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_bank"} { lappend partitions $inst }
}
if {[llength $partitions] != 8} { error "expected eight lane_bank partitions, found [llength $partitions]" }
set row_tops {}
set row_bottoms {}
set lefts {}
set rights {}
foreach inst $partitions {
  lappend lefts [microns [[$inst getBBox] xMin]]
  lappend rights [microns [[$inst getBBox] xMax]]
  lappend row_bottoms [microns [[$inst getBBox] yMin]]
  lappend row_tops [microns [[$inst getBBox] yMax]]
}
set row_bottoms [lsort -real -unique $row_bottoms]
set row_tops [lsort -real -unique $row_tops]
if {[llength $row_bottoms] != 2} { error "partitions stand in [llength $row_bottoms] rows, not two" }
lassign [ord::get_die_area] die_left die_bottom die_right die_top
# The centre of the partition array, in the central vertical channel.
set center [expr {([tcl::mathfunc::min {*}$lefts] + [tcl::mathfunc::max {*}$rights]) / 2}]
set channel_bottom [lindex $row_tops 0]
set channel_top [lindex $row_bottoms 1]

# Cells of the arbitration cluster, by module.
proc module_cells {module} {
  set cells [$module getInsts]
  foreach child [$module getChildren] { lappend cells {*}[module_cells [$child getMaster]] }
  return $cells
}

set cluster_x {}
foreach module [$block getModules] {
  if {![string match arb_cluster* [$module getName]]} continue
  foreach inst [module_cells $module] {
    if {[$inst isPlaced]} { lappend cluster_x [microns [lindex [$inst getLocation] 0]] }
  }
}
if {[llength $cluster_x] == 0 && [llength [lsearch -all -glob [lmap module [$block getModules] {$module getName}] arb_cluster*]] == 0} {
  error "no arb_cluster module in the database"
}
# Before placement the cells all stand at one point, and only the plan is printed.
set cluster_x [lsort -real $cluster_x]
set placed [expr {[llength $cluster_x] > 0 && [lindex $cluster_x end] - [lindex $cluster_x 0] > 1.0}]
if {$placed} {
  set count [llength $cluster_x]
  set cluster_west [lindex $cluster_x [expr {$count / 10}]]
  set cluster_east [lindex $cluster_x [expr {$count * 9 / 10}]]
} else {
  set cluster_west $center
  set cluster_east $center
}

# CUTS
# Planned bits from the floorplan budget; the placed count is taken from the netlist.
set cuts [list \
  [list "north band centre" $center [lindex $row_tops 1] $die_top 550] \
  [list "south band centre" $center $die_bottom [lindex $row_bottoms 0] 550] \
  [list "middle channel, cluster west edge" $cluster_west $channel_bottom $channel_top 175] \
  [list "middle channel, cluster east edge" $cluster_east $channel_bottom $channel_top 175]]

puts [format "%-36s %8s %8s %6s %7s %6s %7s %6s" cut x height usable planned share placed share]
foreach cut $cuts {
  lassign $cut name x y0 y1 planned
  set usable [usable_tracks $x $y0 $y1]
  set line [format "%-36s %8.2f %8.2f %6d %7d %5.0f%%" $name $x [expr {$y1 - $y0}] $usable $planned [expr {100.0 * $planned / $usable}]]
  if {$placed} {
    set bits [crossing_bits $x $y0 $y1]
    append line [format " %7d %5.0f%%" $bits [expr {100.0 * $bits / $usable}]]
  }
  puts $line
}
puts "A cut may not exceed 80% of its usable tracks."

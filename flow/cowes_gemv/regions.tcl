# Placement regions of the top, made before the first global placement and kept in the database.
# Without them the placer put the return crossbar's input registers in the middle channel beside the bank outputs
# (570 um2 at x 320 to 440 um, run 29), where the arbitration cluster's own wiring already gives the detailed router
# most of its violations (5,700 of 9,567 between x 160 and 320 um). The plan puts each band's copy of the bank outputs
# and its half of the crossbar in that band. PLACE_REGIONS names the regions that are made: bands (a strip of
# REGION_STRIP um along each band's inner edge for the crossbar's halves) and west (the whole west band for the miss
# handler). The global placer keeps a region's area for its members alone, although the regions are inclusive: with
# whole bands as regions, the rest of the top had the channels only and its placement stalled at 90% overflow
# (exp_r1 trial), so each region is a strip of its band.
set block [ord::get_db_block]
set names [expr {[info exists ::env(PLACE_REGIONS)] ? $::env(PLACE_REGIONS) : {}}]
foreach name $names {
  if {$name ni {bands west}} { error "regions: unknown region set $name" }
}

# The partitions' rows and columns, read from the placed partitions.
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend parts [$inst getBBox] }
}
if {[llength $parts] != 8} { error "regions: [llength $parts] partitions placed, not 8" }
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 1.08]
set low_top [tcl::mathfunc::min {*}[lmap box $parts { $box yMax }]]
set high_bottom [tcl::mathfunc::max {*}[lmap box $parts { $box yMin }]]
set parts_bottom [tcl::mathfunc::min {*}[lmap box $parts { $box yMin }]]
set parts_top [tcl::mathfunc::max {*}[lmap box $parts { $box yMax }]]
set parts_left [tcl::mathfunc::min {*}[lmap box $parts { $box xMin }]]

proc region_of {block name box members} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $members {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  if {$count == 0} { error "regions: no cell matches $members" }
  set box_area [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  puts [format "regions: %s holds %d cells, %.0f um2 of %.0f um2 (%.0f%%)" $name $count $area $box_area [expr {100 * $area / $box_area}]]
}

set strip [ord::microns_to_dbu [expr {[info exists ::env(REGION_STRIP)] ? $::env(REGION_STRIP) : 8.64}]]
if {"bands" in $names} {
  # The north copy of the bank outputs and the north lanes' half of the crossbar.
  region_of $block north_band [list [$core xMin] [expr {$parts_top + $halo}] [$core xMax] [expr {$parts_top + $halo + $strip}]] \
    {u_return_crossbar/north_* u_return_crossbar/u_north/*}
  # The south copy (named bank_* after synthesis, since the lanes' shared outputs are taken from it) and the south half.
  region_of $block south_band [list [$core xMin] [expr {$parts_bottom - $halo - $strip}] [$core xMax] [expr {$parts_bottom - $halo}]] \
    {u_return_crossbar/south_* u_return_crossbar/bank_data* u_return_crossbar/bank_kind* u_return_crossbar/bank_valid* u_return_crossbar/u_south/*}
}
if {"west" in $names} {
  region_of $block west_band [list [$core xMin] [$core yMin] [expr {$parts_left - $halo}] [$core yMax]] \
    {u_miss_handler/*}
}

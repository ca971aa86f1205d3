# Gathers the registers of a widely spread clock gate around their median, after global placement.
#
# Each request queue's head register (33 row bits and the epoch) is loaded through one clock gate. The global placer
# spreads those 34 flops along the middle channel and into the vertical channels, towards the eight bank arbiters that
# read them: at run 39's placement each queue's head flops spanned 115 to 149 um across and 47 to 123 um up, the gate
# itself stood at the queue's tail in a band, and the gated tree under it then detoured through the congested middle
# channel (capture clock up to 1,035.8 ps flat, 875 hold misses at FF and clock-pin slew up to 783 ps in run 40,
# record 024). Gathered, the gate and its flops form one small block at the flops' median, where most of them already
# stood, so that the gated tree is one short net; the head's outputs still reach the arbiters through nets that
# repair_design buffers. The legalizer then moves the block's cells and their neighbours onto free sites.
#
# A block of 1.5 times its cells' area, square, took the hold misses at global route from -433.4 to -122.2 ps, but its
# 34 outputs then left a few square microns and global route overflowed by 1,504 units against 807 (run 41, record
# 025). The blocks are therefore longer and sparser (GATHER_AREA times the cells' area, GATHER_ASPECT times as long as
# wide), laid along their channel, and two with one median stand side by side: run 42 at global route read -41.1 ps
# of setup, -153.6 ps of hold and 1,358 units of overflow.
#
# GATHER_GATES lists name patterns of clock gates that may be gathered (empty: none), GATHER_SPAN the half-perimeter
# of the gate's flops (um) above which it is, GATHER_AREA and GATHER_ASPECT the block's shape.

proc gather_gates {} {
  set patterns [expr {[info exists ::env(GATHER_GATES)] ? $::env(GATHER_GATES) : {}}]
  if {[llength $patterns] == 0} {
    puts "gather: no clock gates named (GATHER_GATES)"
    return
  }
  set span_limit [expr {[info exists ::env(GATHER_SPAN)] ? $::env(GATHER_SPAN) : 100.0}]
  set area_factor [expr {[info exists ::env(GATHER_AREA)] ? $::env(GATHER_AREA) : 1.5}]
  set aspect [expr {[info exists ::env(GATHER_ASPECT)] ? $::env(GATHER_ASPECT) : 1.0}]
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set taken {}
  set matched 0
  set gathered 0
  foreach gate [$block getInsts] {
    if {[$gate findITerm GCLK] eq "NULL"} continue
    set name [string map {\\ {}} [$gate getName]]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1; break } }
    if {!$hit} continue
    incr matched
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "gather: clock gate $name drives no net" }
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $gate} continue
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { error "gather: $name drives [[$iterm getInst] getName] on a pin that is not an input" }
      lappend flops [$iterm getInst]
    }
    if {[llength $flops] == 0} { error "gather: clock gate $name drives no register" }
    set xs [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]]
    set ys [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 1 }]]
    set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    if {$span <= $span_limit} continue
    set middle [expr {[llength $flops] / 2}]
    set target_x [lindex $xs $middle]
    set target_y [lindex $ys $middle]
    # A block of GATHER_AREA times the cells' area, GATHER_ASPECT times as wide as high, its rows on the row grid.
    set cells [concat [list $gate] $flops]
    set area 0
    foreach cell $cells { set area [expr {$area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}] }
    # Laid along its channel: of the two ways round, the one that overlaps the partitions less.
    set long [expr {sqrt($area_factor * $area * $aspect)}]
    set short [expr {sqrt($area_factor * $area / $aspect)}]
    set overlaps {}
    foreach shape [list [list $long $short] [list $short $long]] {
      lassign $shape w h
      set overlap 0.0
      foreach macro $macros {
        set dx [expr {min([$macro xMax], $target_x + $w / 2) - max([$macro xMin], $target_x - $w / 2)}]
        set dy [expr {min([$macro yMax], $target_y + $h / 2) - max([$macro yMin], $target_y - $h / 2)}]
        if {$dx > 0 && $dy > 0} { set overlap [expr {$overlap + double($dx) * $dy}] }
      }
      lappend overlaps $overlap
    }
    if {[lindex $overlaps 1] < [lindex $overlaps 0]} {
      set side $short
      set height $long
    } else {
      set side $long
      set height $short
    }
    # Two gates with one median stand side by side along the channel.
    foreach step {0 1 -1 2 -2 3 -3} {
      set cx [expr {$side > $height ? $target_x + $step * $side : $target_x}]
      set cy [expr {$side > $height ? $target_y : $target_y + $step * $height}]
      set free 1
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $cx + $side / 2 && $bx1 > $cx - $side / 2 && $by0 < $cy + $height / 2 && $by1 > $cy - $height / 2} { set free 0; break }
      }
      if {$free} break
    }
    set target_x [expr {int($cx)}]
    set target_y [expr {int($cy)}]
    lappend taken [list [expr {$cx - $side / 2}] [expr {$cy - $height / 2}] [expr {$cx + $side / 2}] [expr {$cy + $height / 2}]]
    # The cells stand on an even grid over the block: as many rows as its shape asks, every row a few cells.
    set rows [expr {max(1, min(int($height / $row_height), round(sqrt([llength $cells] * $height / $side))))}]
    set columns [expr {int(ceil(double([llength $cells]) / $rows))}]
    set widest [tcl::mathfunc::max {*}[lmap cell $cells { [$cell getMaster] getWidth }]]
    set x_step [expr {max($widest, int($side / $columns))}]
    set y_step [expr {$row_height * max(1, int($height / $rows / $row_height))}]
    set x0 [expr {max([$core xMin], min([$core xMax] - $columns * $x_step, $target_x - $columns * $x_step / 2))}]
    set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
    set y0 [expr {max([$core yMin], min([$core yMax] - $rows * $y_step, $target_y - $rows * $y_step / 2))}]
    set y0 [expr {$y0 - ($y0 - [$core yMin]) % $row_height}]
    set index 0
    foreach cell $cells {
      set x [expr {$x0 + ($index % $columns) * $x_step}]
      set x [expr {$x - ($x - [$core xMin]) % $site_width}]
      $cell setLocation $x [expr {$y0 + ($index / $columns) * $y_step}]
      incr index
    }
    incr gathered
    puts [format "gather: %s and its %d flops (span %.1f um) to %.1f %.1f, %.1f by %.1f um" $name [llength $flops] $span \
      [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] [ord::dbu_to_microns [expr {int($side)}]] [ord::dbu_to_microns [expr {int($height)}]]]
  }
  if {$matched == 0} { error "gather: no clock gate matches $patterns" }
  puts "gather: $gathered of $matched named clock gates gathered"
}

gather_gates

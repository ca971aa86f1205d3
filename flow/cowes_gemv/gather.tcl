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
# GATHER_GATES lists name patterns of clock gates that may be gathered (empty: none), GATHER_SPAN the half-perimeter
# of the gate's flops (um) above which it is.

proc gather_gates {} {
  set patterns [expr {[info exists ::env(GATHER_GATES)] ? $::env(GATHER_GATES) : {}}]
  if {[llength $patterns] == 0} {
    puts "gather: no clock gates named (GATHER_GATES)"
    return
  }
  set span_limit [expr {[info exists ::env(GATHER_SPAN)] ? $::env(GATHER_SPAN) : 100.0}]
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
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
    # A block about 1.5 times the cells' area, square, its rows on the row grid.
    set cells [concat [list $gate] $flops]
    set area 0
    foreach cell $cells { set area [expr {$area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}] }
    set side [expr {sqrt(1.5 * $area)}]
    set x0 [expr {max([$core xMin], min([$core xMax] - int($side), $target_x - int($side / 2)))}]
    set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
    set y [expr {max([$core yMin], min([$core yMax] - int($side), $target_y - int($side / 2)))}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    set x $x0
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      if {$x > $x0 && $x + $width > $x0 + $side} {
        set x $x0
        incr y $row_height
      }
      $cell setLocation $x $y
      incr x $width
    }
    incr gathered
    puts [format "gather: %s and its %d flops (span %.1f um) to %.1f %.1f" $name [llength $flops] $span \
      [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]
  }
  if {$matched == 0} { error "gather: no clock gate matches $patterns" }
  puts "gather: $gathered of $matched named clock gates gathered"
}

gather_gates

source [file join [file dirname [file normalize [info script]]] plan.tcl]
set block [ord::get_db_block]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} { lappend partitions [$inst getName] }
}
if {[llength $partitions] != 8} { error "expected eight lane_bank partitions, found [llength $partitions]" }
set partitions [lsort -dictionary $partitions]

# The top row is mirrored about x, so that every inner edge faces the middle channel.
foreach name $partitions index {0 1 2 3 4 5 6 7} {
  set top_row [expr {$index < 4}]
  set x [expr {$west + ($index % 4) * $column_pitch}]
  set y [expr {$top_row ? $north_row : $south}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$top_row ? "MX" : "R0"}]
  set placed [[$block findInst $name] getBBox]
  puts [format "partition %s at %.3f %.3f %s" $name [ord::dbu_to_microns [$placed xMin]] [ord::dbu_to_microns [$placed yMin]] \
    [[$block findInst $name] getOrient]]
}

lassign [ord::get_die_area] die_left die_bottom die_right die_top
puts [format "bands: west %.3f, south %.3f, middle channel %.3f, north %.3f, vertical channels %.3f, east margin %.3f" \
  $west $south $channel [expr {$die_top - $north_row - $partition_height}] [expr {$column_pitch - $partition_width}] \
  [expr {$die_right - $west - 3 * $column_pitch - $partition_width}]]

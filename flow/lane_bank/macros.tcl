proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  if {[llength $found] == 0} { error "no instance of $master_name" }
  return [lsort -dictionary $found]
}

lassign [ord::get_die_area] die_left die_bottom die_right die_top
set center [expr {($die_left + $die_right) / 2}]

# DATA SRAMS
# Two mirrored pairs with their pins facing across an 8 um channel. Each bottom edge is on the M4 track grid.
set data [instances_of fakeram_256x64]
if {[llength $data] != 4} { error "expected four data SRAMs, found [llength $data]" }
# The band above them holds the tag SRAMs and the bank's command and output registers.
set data_bottom [expr {floor(($die_top - 18.0 - 42.0) / 0.048) * 0.048}]
set data_left [expr {$center - (4 * 16.72 + 2 * 8.0 + 3.0) / 2}]
foreach name $data offset {0 24.72 44.44 69.16} orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list [expr {$data_left + $offset}] $data_bottom] -orientation $orientation
}

# TAG SRAMS
set tags [instances_of fakeram_32x46]
if {[llength $tags] != 2} { error "expected two tag SRAMs, found [llength $tags]" }
set tag_bottom [expr {$data_bottom + 42.0 + 3.024}]
foreach name $tags left [list [expr {$center - 4.0 - 6.08}] [expr {$center + 4.0}]] orientation {MY R0} {
  place_macro -macro_name $name -location [list $left $tag_bottom] -orientation $orientation
}

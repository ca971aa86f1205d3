# DIE
# The die follows the partition's abstract, with the bands and channels of the floorplan around it.
source [file join [file dirname [file normalize [info script]]] plan.tcl]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts "die $::env(DIE_AREA), core $::env(CORE_AREA)"

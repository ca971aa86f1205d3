read_db $::env(VIEW_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# write_timing_model counts a port's driving cell into its arcs, and the top drives the block's pins itself, so the SDC's driving cells are left out.
proc set_driving_cell {args} {}
source $::env(VIEW_SDC)

# The top derates the block's arcs as one of its cells.
unset_timing_derate

# VIEWS
if {$::env(VIEW_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  # Obstructions stay only on the routing layers that the partition's signals use, M1 to MAX_ROUTING_LAYER. The layers
  # above hold only the supply straps, which the LEF gives as the supply pins: their bloated obstruction would take
  # those layers from the top over the whole partition, and the global router then took the layer above them too
  # (run 16). Implant layers are left out as well, since they follow the Vt mix, which differs between the clock tree
  # and the routed database, and the top draws none over a partition. The router keeps signals at MAX_ROUTING_LAYER
  # and below, and the partition's target check (make targets-lane_bank) finds the layers of its routed signal wires.
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set kept_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { lappend kept_layers [$layer getName] }
  }
  # Each kept obstruction covers the whole die, so that the view of the clock tree database and that of the routed one
  # agree: the bloated rectangles follow the outermost cell, which filling moves by a few nanometres.
  set die [[ord::get_db_block] getDieArea]
  set die_rect [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }] " "]
  set lef $::env(VIEW_OUT)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set in_obs 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} { set in_obs 1 }
    if {$in_obs && [regexp {^LAYER\s+(\S+)\s*;} $text -> layer]} {
      set dropping [expr {$layer ni $kept_layers}]
      if {$dropping} { incr dropped }
    } elseif {$in_obs && $text eq "END"} {
      set in_obs 0
      set dropping 0
    }
    if {$in_obs && !$dropping && [string match RECT* $text]} {
      set line "     RECT $die_rect ;"
    }
    if {!$dropping} { lappend kept $line }
  }
  set out [open $lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  puts "views: obstructions kept on $kept_layers, $dropped other layers left out of the LEF"
}

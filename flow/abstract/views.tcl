read_db $::env(VIEW_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the block's clock port is left undriven here.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
source $::env(VIEW_SDC)

# The top derates the block's arcs as one of its cells.
unset_timing_derate

# VIEWS
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$::env(DESIGN_NAME).lef
}

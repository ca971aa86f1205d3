# Bad input for scripts/open_nets.tcl (make open-nets-selftest): takes the wires off three routed signal nets of a
# finished database, each with a driver and two loads or more, writes the database, extracts it and writes its SPEF,
# as the flow's final report does. The check must then name three drivers.
#   BREAK_ODB in, BREAK_OUT_ODB and BREAK_OUT_SPEF out; run through the flow's run target (LIB_FILES, RCX_RULES).
read_db $::env(BREAK_ODB)
set broken 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 2} {
    puts "open_nets_break: wires taken off [$net getName]"
    odb::dbWire_destroy [$net getWire]
    if {[incr broken] == 3} break
  }
}
if {$broken != 3} { error "open_nets_break: fewer than three routed nets with two loads" }
write_db $::env(BREAK_OUT_ODB)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BREAK_OUT_SPEF)
puts "open_nets_break: done"

# OPEN NETS AFTER AN ECO
# Reads a routed database and the SPEF extracted from it, in a session of its own, and stops when a driver with loads
# is not fully annotated: a net that the router left open is extracted in part, and a net with no wire not at all.
# The check cannot stand in the session that edited and routed the design: extract_parasitics does not annotate the
# timer there, which keeps the SPEF read before the edits, so every new or changed net would read as open and a net
# opened by the router would read as whole.
#   OPEN_ODB    the routed database (the flow's 6_final.odb of the ECO's variant)
#   OPEN_SPEF   its extraction (6_final.spef, written by the flow's final report in a session of its own)
#   OPEN_ANNOTATION_TCL  scripts/unannotated.tcl
# Run through the flow's run target, which sets LIB_FILES and the platform. Prints "open nets: none" when every such
# driver is fully annotated; the flow's run target hides the exit status, so the caller looks for that line.
foreach name {OPEN_ODB OPEN_SPEF OPEN_ANNOTATION_TCL LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "open nets: $name is not set" }
}
foreach name {OPEN_ODB OPEN_SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} { error "open nets: no file $::env($name)" }
}
read_db $::env(OPEN_ODB)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_spef $::env(OPEN_SPEF)
source $::env(OPEN_ANNOTATION_TCL)
set open_drivers [cowes_unannotated_drivers]
if {[llength $open_drivers] > 0} {
  puts "open nets: [llength $open_drivers] drivers with loads are not fully extracted"
  foreach driver [lrange $open_drivers 0 19] { puts "open nets:   $driver" }
  error "open nets: [llength $open_drivers] drivers with loads are not fully extracted (open nets)"
}
puts "open nets: none"

# Drivers with loads that have no parasitics, or only part of them, after read_spef in the session that sources this
# file: a net that the router left open is extracted in part. extract_parasitics alone does not annotate the timer, so
# the SPEF that it wrote has to be read (scripts/open_nets.tcl). Outputs that drive nothing, such as the
# clock tree's dummy loads, are left out, as in scripts/flat_timing.tcl. Returns the pins' (or ports') names; a line
# of the report that names neither a pin nor a port is an error.
proc cowes_unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
    if {[llength [get_pins -quiet $name]] == 1} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      error "unparsed line in the annotation report: $line"
    }
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
  return $unannotated
}

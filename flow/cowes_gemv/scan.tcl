# SCAN FLOPS
# scan_swap.tcl compares exact names, so the synchronizer patterns are expanded here first.
set excluded {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach pattern $::env(SCAN_EXCLUDE_PATTERNS) {
    if {[string match $pattern $name]} { lappend excluded [string map {\\ {}} $name] }
  }
}
set ::env(SCAN_EXCLUDE) $excluded
source [file join [file dirname [file normalize [info script]]] ../common/scan_swap.tcl]

proc fail {text} {
  puts "vt mix: FAIL, $text"
  exit 1
}

# DATABASE
# VT_MIX_ODB names the database, or it is opened with openroad -db.
if {[info exists ::env(VT_MIX_ODB)]} {
  if {![file readable $::env(VT_MIX_ODB)]} {
    fail "cannot read $::env(VT_MIX_ODB)"
  }
  if {[catch {read_db $::env(VT_MIX_ODB)} message]} {
    fail "read_db: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no database, set VT_MIX_ODB or open one with -db"
}

# CELL COUNT
# Macros, fill, decap and tap cells carry no logic, and the LEF class tells them apart in ASAP7. Any other class fails the check.
set excluded_classes {BLOCK CORE_SPACER CORE_WELLTAP}
set counted_classes {CORE CORE_TIEHIGH CORE_TIELOW}
set counts [dict create R 0 L 0 SL 0]
set excluded [dict create BLOCK 0 CORE_SPACER 0 CORE_WELLTAP 0]
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {$class in $excluded_classes} {
    dict incr excluded $class
  } elseif {$class in $counted_classes && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown "[$master getName] ($class)"
  }
}

# REPORT
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts "vt mix of [$block getName]: $total standard cells"
puts [format "  excluded  %6d macros, %d fill and decap, %d tap" \
  [dict get $excluded BLOCK] [dict get $excluded CORE_SPACER] [dict get $excluded CORE_WELLTAP]]
foreach flavour {R L SL} {
  set count [dict get $counts $flavour]
  set share [expr {$total > 0 ? 100.0 * $count / $total : 0.0}]
  puts [format "  %-8s  %6d  %5.1f%%" $flavour $count $share]
}

if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of no known ASAP7 flavour or class, first [lindex $unknown 0]"
}
if {$total == 0} {
  fail "no standard cells in [$block getName]"
}

set slvt [dict get $counts SL]
set slvt_limit 28
set share [format %.1f [expr {100.0 * $slvt / $total}]]
if {100 * $slvt > $slvt_limit * $total} {
  fail "SLVT share $share% above $slvt_limit%"
}
puts "vt mix: PASS, SLVT share $share% (limit $slvt_limit%)"

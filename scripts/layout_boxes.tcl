# Writes one line per placed instance (unit and box in DBU) and per pin, for scripts/layout_picture.py.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
puts $out "die [join [[$block getDieArea] ll] { }] [join [[$block getDieArea] ur] { }] [$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set unit macro
  } else {
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} {
      set unit glue
    }
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] found x y
  if {$found} {
    puts $out "pin $x $y $x $y"
  }
}
close $out

# SRAM CLOCKS
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from their registers. Their clock pins leave the net here and join the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
if {[llength $::sram_clocks] == 0} { error "cts: no SRAM clock pin" }

# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M4 and above.
set_wire_rc -clock -layer M5

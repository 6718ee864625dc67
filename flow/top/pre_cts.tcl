# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers
# around them. Their clock pins leave the net here and join the register tree's nearest leaf after it.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 950 "[llength $::sram_clocks] SRAM clock pins held off the tree."

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, about M2's figure, though the tree runs on M4 to M7; on
# M5 it is 19, and the builder would add levels for resistance that the routes do not have.
set_wire_rc -clock -layer M5

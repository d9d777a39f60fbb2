# Ahead of the clock tree
# Clock wires are estimated on M5, the layer the tree mostly takes, in place
# of the platform's mean of all layers (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree builder, which would balance them as a
# tree of their own, and join the register tree afterwards
# (flow/slice/cts_repair.tcl).
set ::cavy_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend ::cavy_sram_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
utl::info FLW 961 "cts: [expr {[llength $::cavy_sram_clocks] / 2}] SRAM clock pins kept off the tree"

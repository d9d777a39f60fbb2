# Ahead of the clock tree
source [file dirname [info script]]/prepare.tcl
source [file dirname [info script]]/keep_regions.tcl

# Clock wires are estimated on M5, where the tree mostly runs, in place of
# the platform's mean of all layers (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree builder, which would balance them as a
# tree of their own apart from the registers, and join the register tree
# afterwards (flow/top/cts_repair.tcl). The slices stay on the tree as sinks
# with the insertion delay of their timing views.
set ::cavy_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "cavy_slice"} continue
  set iterm [$inst findITerm clk]
  lappend ::cavy_sram_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
utl::info FLW 966 "cts: [expr {[llength $::cavy_sram_clocks] / 2}] SRAM clock pins kept off the tree"

# The channel regions stay while the main trees are built. With them lifted,
# the tree builder's legalizer pushed some 50,000 cells of the full band into
# the free channel rows, and bringing the regions back pushed them out again,
# along with the clock buffers and registers around them (up to 140 ps on the
# return registers). The fabric tree, whose flops sit in the channels, is
# built again afterwards with the regions lifted (flow/top/cts_repair.tcl).

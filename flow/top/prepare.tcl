# Cell restrictions and untouchable nets, before the floorplan's timing
# repair and before the repairs of placement
# The flow restricts the cells only in some steps, so the restriction is
# applied again here. Buffers and inverters stay out of SLVT, which keeps the
# SLVT share under 25% of the cells while late logic may still use it.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}

# The top's long nets cross the strip on M4 to M7, so signal wires are
# estimated on those layers, not by the platform's average, which includes
# the thin low layers and left chains of small buffers some 35 um apart.
set_wire_rc -signal -layers {M4 M5 M6 M7}

# The ALU edge nets run from a top pin to the abutting slice pin, with no rows
# near them, so every repair leaves them alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match alu_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# repair settings of the layout tool
if {[info exists ::env(TOP_REPAIR_TCL)]} {
  source $::env(TOP_REPAIR_TCL)
}

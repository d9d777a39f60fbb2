# Cell restrictions and untouchable nets, before the floorplan's timing
# repair and before the repairs of placement
# The flow restricts the cells only in some steps, so the restriction is
# applied again here. Buffers and inverters stay out of SLVT, which keeps the
# SLVT share under 25% of the cells while late logic may still use it. The
# two smallest buffers are left out too: the repair of slew strung them some
# 35 um apart along the strip's long nets, at about 2 ps for each um.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}

# The ALU edge nets run from a top pin to the abutting slice pin, with no rows
# near them, so every repair leaves them alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match alu_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

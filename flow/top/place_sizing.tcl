# Sizing after the slew repair of placement
# The top misses the clock by far, and setup repair then takes few steps, so
# the weak cells that the placed paths of run top-rebuild-1 showed most are
# mended here, ahead of it.

set block [ord::get_db_block]
set db [ord::get_db]

# buffers on long nets
# The slew repair strings its smallest buffers along the long nets of the
# strip, about 50 um apart, at 1.8 ps per um against 0.33 for a well
# buffered wire. Each buffer that drives 30 um or more of net becomes a
# BUFx6f in LVT, and detailed placement makes room for the wider cells.
set strong [$db findMaster BUFx6f_ASAP7_75t_L]
set reach [ord::microns_to_dbu 30]
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^BUFx(2|3|4|4f|5)_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $reach} continue
  $inst swapMaster $strong
  incr swapped
}
utl::info FLW 996 "place_sizing: $swapped buffers on long nets made BUFx6f"
detailed_placement

# late cells to faster flavours
# Every RVT gate or flop on a late path takes the LVT cell of the same size,
# which has the same outline. The latest gates, up to 6% of the cells, take
# the SLVT cell instead. Buffers and inverters stay out of SLVT, as in
# prepare.tcl, so the SLVT share stays well under its limit of 25%.
estimate_parasitics -placement
proc ::late_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {![$iterm isOutputSignal] && !([[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D")} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
set late {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(TAP|FILL|DECAP)} $name]} continue
  incr cells
  if {[$inst isDoNotTouch] || [string match ICG* $name] || ![regexp {_ASAP7_75t_(R|L)$} $name]} continue
  set slack [::late_slack $inst]
  if {$slack < 0} { lappend late [list $inst $slack] }
}
set budget [expr {int(0.06 * $cells)}]
set faster 0
set fastest 0
foreach entry [lsort -real -index 1 $late] {
  lassign $entry inst slack
  set name [[$inst getMaster] getName]
  regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base flavour
  set plain [expr {[[$inst getMaster] isSequential] || [regexp {^(BUF|INV|HB)} $name]}]
  set target NULL
  if {!$plain && $fastest < $budget} {
    set target [$db findMaster ${base}SL]
    if {$target ne "NULL"} { incr fastest }
  }
  if {$target eq "NULL" && $flavour eq "R"} {
    set target [$db findMaster ${base}L]
    if {$target ne "NULL"} { incr faster }
  }
  if {$target ne "NULL"} { $inst swapMaster $target }
}
utl::info FLW 997 "place_sizing: $faster late cells made LVT, $fastest made SLVT"

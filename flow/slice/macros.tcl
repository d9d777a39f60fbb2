# Bank SRAMs in two columns on the west and east edges, pins facing the lanes.
# Lanes 0-1 use the west column and lanes 2-3 the east one, with banks x, y,
# z and w from north to south.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set bank_gap 0.288
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {u_bank(\d)_lanes(01|23)} $name -> bank lanes]} {
    utl::error FLW 921 "macros: $name is no bank SRAM"
  }
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  # The pins are on the master's west edge, so the west column is mirrored.
  if {$lanes eq "01"} {
    set x $core_left
    set orient MY
  } else {
    set x [expr {$core_right - $width}]
    set orient R0
  }
  # place_macro moves the macro onto the M4 tracks, so it starts one track
  # low to stay inside the core. The banks stand 0.288 um apart, because
  # the lowest read pin lies 0.048 um above the macro's south edge, and the
  # router finds no way into it beside the obstruction of an abutting
  # macro.
  set y [expr {$core_top - ($bank + 1) * $height - $bank * $bank_gap - 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  utl::error FLW 922 "macros: found $placed bank SRAMs, expected 8"
}

# Slices along the south edge, group memory SRAMs in the north strip
# The SRAMs stand in mirrored pairs, bank 2k mirrored on the west and bank
# 2k+1 on the east, with their pin edges facing across a shared channel. The
# pairs are spread evenly east of the room kept for the sequencer.

source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
lassign [::plan::die_size] die_width die_height
lassign [::plan::slice_size] slice_width slice_height

# slices
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cavy_slice"} continue
  if {![regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    utl::error FLW 961 "macros: [$inst getName] is no slice instance"
  }
  # The origin is already on the pin grid, so it is taken as it stands.
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [::plan::slice_x $index $die_width $slice_width] 0]
  $inst setPlacementStatus FIRM
  incr slices
}
if {$slices != 4} {
  utl::error FLW 962 "macros: placed $slices slices, expected 4"
}

# group memory SRAMs
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "cavy_slice"} continue
  if {![regexp {u_bank(\d+)\.} [$inst getName] -> bank]} {
    utl::error FLW 963 "macros: [$inst getName] is no group memory bank"
  }
  set width [::plan::um [$master getWidth]]
  lassign [::plan::pair_channel [expr {$bank / 2}] $die_width $die_height $slice_height \
    [::plan::um [$master getHeight]]] channel_west bottom channel_east
  if {$bank % 2 == 0} {
    set x [expr {$channel_west - $width}]
    set orient MY
  } else {
    set x $channel_east
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  utl::error FLW 964 "macros: placed $placed group memory SRAMs, expected 16"
}
utl::info FLW 965 [format "macros: slices %.2f um apart, SRAM pairs %.2f um apart from x = %.1f um" \
  [expr {$slice_width + [::plan::channel $die_width $slice_width]}] \
  [expr {($die_width - $::plan::sequencer_room) / 8}] $::plan::sequencer_room]

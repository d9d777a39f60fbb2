# Channel bridges of the M8 straps
# pdngen cuts the die grid's M8 straps around the slices' own grid, so the
# pieces left in a channel met no other strap, and the channel's cells were
# fed only from the strip, down an M9 strap of 270 um (29% drop in
# top-release-1). Each row of M8 straps below the strip is joined across the
# die; the straps of a row are of one net, and the slices' grid already runs
# them at the same heights.
set block [ord::get_db_block]
set m8 [[ord::get_db] getTech]
set m8 [$m8 findLayer M8]

set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cavy_slice"} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box yMax] > $slice_top} continue
      set key [list [$box yMin] [$box yMax]]
      if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] west east count
        dict set rows $key [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}] [incr count]]
      } else {
        dict set rows $key [list [$box xMin] [$box xMax] 1]
      }
    }
  }
  set bridges [odb::dbSWire_create $net ROUTED]
  set joined 0
  dict for {key span} $rows {
    lassign $key bottom top
    lassign $span west east count
    if {$count < 2} continue
    odb::dbSBox_create $bridges $m8 $west $bottom $east $top STRIPE
    incr joined
  }
  utl::info FLW 989 "pdn_bridges: $joined rows of $name M8 straps joined across the channels"
}

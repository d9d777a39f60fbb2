# Well taps and end caps
# Every cell must lie within 30 um of a tap along its row. The stock command
# leaves narrow row pieces beside macros without taps, so each row piece is
# checked afterwards and given taps where it has none close enough.

set tap_master $::env(TAP_CELL_NAME)
set tap_distance 20
set tap_reach 25
set row_halo 2.16

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

proc add_missing_taps {master_name reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set reach [ord::microns_to_dbu $reach]
  set width [$master getWidth]
  set taps_by_row {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [$box xMin]
    set right [expr {[$box xMax] - $width}]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set xs {}
    if {[dict exists $taps_by_row $y]} {
      foreach x [dict get $taps_by_row $y] {
        if {$x >= $left && $x <= $right} { lappend xs $x }
      }
    }

    # first uncovered place, walked from west to east
    set uncovered $left
    foreach next [concat [lsort -integer $xs] [list [expr {$right + $reach + $width}]]] {
      while {$uncovered <= $right && $next - $reach > $uncovered} {
        set x [expr {min($uncovered + $reach, $next - $width, $right)}]
        set x [expr {$left + (($x - $left) / $site) * $site}]
        set tap [odb::dbInst_create $block $master "TAP_channel_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
        set uncovered [expr {$x + $reach + 1}]
        incr added
      }
      set uncovered [expr {max($uncovered, $next + $reach + 1)}]
    }
  }
  utl::info FLW 931 "taps: $added taps added in rows that the stock command left short"
}

add_missing_taps $tap_master $tap_reach

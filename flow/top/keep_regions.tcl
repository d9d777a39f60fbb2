# Channel regions around the clock tree and the repairs
# The channels between the slices are 8.9 um wide and hold regions for the L2
# stages and the ALU valid gates. The tree builder and the repairs add cells
# that belong to no region, and both the tree builder and the legalizer keep
# such cells out of every region. In a channel that puts them up to 100 um
# from their loads (a fabric tree of 178 ps skew and 584 ps slew), so the
# channel regions are lifted while the tree is built, and afterwards every
# buffer or inverter that serves one channel region alone joins it.

proc channel_groups {block} {
  set slice_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cavy_slice"} {
      set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    }
  }
  set channels {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1 || [[lindex $boxes 0] yMax] > $slice_top} continue
    lappend channels $group
  }
  return $channels
}

# Removes the channel regions and returns their names, boxes and members.
proc lift_channel_regions {block} {
  set lifted {}
  foreach group [channel_groups $block] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lappend lifted [list [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [lmap inst [$group getInsts] { $inst getName }]]
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  utl::info FLW 970 "keep_regions: [llength $lifted] channel regions lifted"
  return $lifted
}

proc restore_channel_regions {block lifted} {
  foreach entry $lifted {
    lassign $entry name box members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} { $group addInst $inst }
    }
  }
  keep_in_regions $block
}

# Buffers and inverters whose loads all lie in one channel region join it,
# level by level of a tree, and go back to their loads if they stand outside.
proc keep_in_regions {block} {
  set boxes {}
  foreach group [channel_groups $block] {
    dict set boxes $group [lindex [[$group getRegion] getBoundaries] 0]
  }
  set joined 0
  set moved 0
  for {set pass 0} {$pass < 32} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} continue
      set homes {}
      set xs {}
      set ys {}
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        dict set homes [[$load getInst] getGroup] 1
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set home [dict keys $homes]
      if {[llength $home] != 1 || ![dict exists $boxes $home]} continue

      $home addInst $inst
      incr joined
      set changed 1
      set box [dict get $boxes $home]
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        $inst setLocation [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
          [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
        incr moved
      }
    }
    if {!$changed} break
  }
  utl::info FLW 969 "keep_regions: $joined cells joined a channel region, $moved moved back to their loads"
}

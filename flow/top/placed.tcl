# After global placement: repeaters levelled, scan chains stitched
# The port buffers and the L2 repeaters are left to the repairs like any
# other cell from here on.
#
# The placer spreads the repeaters along their channel by density alone, away
# from the height of the bits they carry, so each is moved level with the
# middle of its stage 1 flop and its load. Detailed placement then puts it
# on a row.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch] && [regexp {^(port_buffer|l2_repeater_)} $name]} {
    $inst setDoNotTouch 0
  }
  if {![string match l2_repeater_* $name]} continue
  set heights {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        lappend heights $y
      }
    }
  }
  if {[llength $heights]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {round(([tcl::mathop::+ {*}$heights]) / double([llength $heights]))}]
  }
}

# Detailed placement keeps every cell of no region out of the regions, and
# a channel region spans the whole channel, so a gate that the placer put in
# a channel was pushed up into the strip. The gates between each fabric
# reset copy and its 32 output gates went 210 um away that way, which cost
# 530 ps on l2_out (run top-local-1). So a gate placed in a channel joins
# its region when all its loads stand in that region, a level at a time
# from the loads back, and each reset copy moves to the middle of its loads.
source [file dirname [info script]]/plan.tcl
set channels {}
foreach region [$block getRegions] {
  if {![regexp {^(l2_|alu_valid)} [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend channels [list [$block findGroup [$region getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
for {set level 0} {$level < 3} {incr level} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set home NULL
    foreach channel $channels {
      lassign $channel group west south east north
      if {$x >= $west && $x < $east && $y >= $south && $y < $north} { set home $group }
    }
    if {$home eq "NULL"} continue
    set inside 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
      foreach load [::plan::loads_of $output] {
        if {[[$load getInst] getGroup] ne $home} { set inside 0 }
      }
    }
    if {!$inside} continue
    $home addInst $inst
    incr joined
  }
  utl::info FLW 993 "placed: $joined gates joined their channel region at level $level"
}

foreach copy [$block getInsts] {
  if {![string match {reset_fabric_east_q*} [$copy getName]]} continue
  set xs {}
  set ys {}
  foreach output [$copy getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [::plan::loads_of $output] {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Broadcast chains
# Each lane's broadcast bits leave its column for all eight SRAM pairs, and
# the repairs buffered each as a tree whose branches ran out and back, so
# the request wires crossed a cut of the strip 1.5 times each (543 times
# for 368 bits, run top-local-1). Synthesis also sends 256 of the bits in
# both polarities, the second through an inverter in the column. Each
# broadcast now runs as a chain of one buffer below every pair's channel,
# east and west of its column, each buffer feeding its pair's loads and the
# next buffer, and a bit's inverted loads take an inverter of their own at
# each pair, fed from the chain. The pin channels have no room for these
# 4,500 cells (12,181 sites short), so they stand in the free rows just
# below the SRAMs, where the band's horizontal tracks run.
#
# The chain buffers were BUFx4 in RVT at first, 95 ps a link and 760 ps from
# the west lanes to pair 7 (run top-rebuild-1). They are BUFx6f in LVT now.
set chain_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set invert_cell [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
set below [ord::microns_to_dbu 2.16]
set broadcasts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set driver NULL
  set pairs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL" && [string match bank_pair* [$group getName]]} {
      dict lappend pairs [$group getName] $iterm
    }
  }
  if {$driver eq "NULL" || [dict size $pairs] < 2} continue
  set home [[$driver getInst] getGroup]
  if {$home eq "NULL" || ![string match lane_column* [$home getName]]} continue
  dict set broadcasts [$net getName] [list $net $driver $pairs]
}

# inverted copies, by the broadcast that feeds their inverter
set inverted {}
set copied {}
dict for {name broadcast} $broadcasts {
  lassign $broadcast net driver pairs
  set gate [$driver getInst]
  if {![string match INV* [[$gate getMaster] getName]]} continue
  set source [[$gate findITerm A] getNet]
  if {$source eq "NULL" || ![dict exists $broadcasts [$source getName]]} continue
  dict lappend inverted [$source getName] $name
  dict set copied $name 1
}

set chained 0
set inverters 0
set removed 0
dict for {name broadcast} $broadcasts {
  if {[dict exists $copied $name]} continue
  lassign $broadcast net driver pairs
  set copies {}
  if {[dict exists $inverted $name]} { set copies [dict get $inverted $name] }

  # stops: every pair with loads of the bit or of its inverted copies
  set stops {}
  dict for {pair loads} $pairs { dict lappend stops $pair {*}$loads }
  foreach copy $copies {
    dict for {pair loads} [lindex [dict get $broadcasts $copy] 2] { dict lappend stops $pair {*}$loads }
  }
  set driver_x [lindex [[$driver getInst] getLocation] 0]
  set west {}
  set east {}
  dict for {pair loads} $stops {
    set xs {}
    foreach load $loads {
      lappend xs [lindex [[$load getInst] getLocation] 0]
    }
    set box [lindex [[[$block findGroup $pair] getRegion] getBoundaries] 0]
    set stop [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {[$box yMin] - $below}] $pair]
    if {[lindex $stop 0] < $driver_x} { lappend west $stop } else { lappend east $stop }
  }

  foreach side [list [lsort -integer -decreasing -index 0 $west] [lsort -integer -index 0 $east]] {
    set feed $net
    foreach stop $side {
      lassign $stop x y pair
      incr chained
      set buffer [odb::dbInst_create $block $chain_cell broadcast_buffer_$chained]
      set leg [odb::dbNet_create $block broadcast_leg_$chained]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $leg
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {[dict exists $pairs $pair]} {
        foreach load [dict get $pairs $pair] {
          $load disconnect
          $load connect $leg
        }
      }
      foreach copy $copies {
        set copy_pairs [lindex [dict get $broadcasts $copy] 2]
        if {![dict exists $copy_pairs $pair]} continue
        incr inverters
        set inverter [odb::dbInst_create $block $invert_cell broadcast_inverter_$inverters]
        set local [odb::dbNet_create $block broadcast_inverted_$inverters]
        [$inverter findITerm A] connect $leg
        [$inverter findITerm Y] connect $local
        foreach load [dict get $copy_pairs $pair] {
          $load disconnect
          $load connect $local
        }
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
      }
      set feed $leg
    }
  }

  # a column inverter left without loads goes
  foreach copy $copies {
    lassign [dict get $broadcasts $copy] copy_net copy_driver
    if {[llength [$copy_net getITerms]] > 1 || [llength [$copy_net getBTerms]]} continue
    odb::dbInst_destroy [$copy_driver getInst]
    odb::dbNet_destroy $copy_net
    incr removed
  }
}
utl::info FLW 994 "placed: broadcast nets chained through the pairs with $chained buffers, $inverters pair inverters, $removed column inverters removed"

# Return chain links
# Each link of a return chain drives about 56 um of wire to the next pair,
# and synthesis left the smallest RVT gate there, 122 ps a link (run
# top-rebuild-1). The repairs did not size them, since the top misses the
# clock by far, so each gate that drives a wire out of its pair becomes the
# double-strength LVT cell of its function.
set sized 0
foreach inst [$block getInsts] {
  if {![regexp {^u_group_memory\.u_return\.g_pair\\?\[(\d+)\\?\]\.} [$inst getName] -> pair]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set leaves 0
  foreach load [::plan::loads_of $output] {
    set name [[$load getInst] getName]
    if {[string match *.g_lane* $name]} { set leaves 1 }
    if {[regexp {\.g_pair\\?\[(\d+)\\?\]\.} $name -> other] && $other != $pair} { set leaves 1 }
  }
  if {!$leaves} continue
  if {![regexp {^(.+)x(p?\d+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> function]} continue
  set stronger [[ord::get_db] findMaster ${function}x2_ASAP7_75t_L]
  if {$stronger eq "NULL"} continue
  $inst swapMaster $stronger
  incr sized
}
utl::info FLW 995 "placed: $sized return chain links sized up"

# scan chains of the top's own flops
source [file dirname [info script]]/../common/scan_stitch.tcl

# The top's own scan ports get a buffer beside their pin, as every other
# port has. The flow's port buffers are off at the top, and the ports that
# pass to the slices got theirs before global placement.
set port_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set inset [ord::microns_to_dbu 2.0]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] findITerm SI] ne "NULL"} { set direct 1 }
  }
  if {!$direct} continue

  set buffer [odb::dbInst_create $block $port_cell scan_port_buffer_${direction}_$index]
  set port_net [odb::dbNet_create $block scan_port_net_${direction}_$index]
  if {$direction eq "in"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
  } else {
    $bterm disconnect
    $bterm connect $port_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation $inset [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 992 "placed: $buffered scan ports of the top's own chains buffered"

# supply pins of the port buffers
global_connect

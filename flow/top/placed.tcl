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

# After global placement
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

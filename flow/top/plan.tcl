# Outline rules and netlist queries of the top's floorplan hooks
# The die is a 2:1 rectangle with the four slices along its south edge, slice
# 0 at the west edge and equal channels between them, and the north strip
# above them. Slice origins lie on a 0.288 um grid, which keeps the slices'
# ALU pins on the M3 and M5 tracks of the top (constraints/alu_edge_pins.tsv).

namespace eval ::plan {
  variable utilization 0.57
  variable channel_least 8.0
  variable channel_most 12.0
  variable slice_grid 0.288
  variable width_step 2.16
  variable strip_least 50.0

  # north strip
  variable sequencer_room 120.0
  variable pair_channel 16.2
  variable north_band 3.24
  variable column_band 8.64

  # The foot of each channel is kept for the gates of the ALU valid bits.
  variable channel_foot 6.48
}

proc ::plan::um {value} {
  ord::dbu_to_microns $value
}

proc ::plan::slice_master {} {
  set master [[ord::get_db] findMaster cavy_slice]
  if {$master eq "NULL"} {
    utl::error FLW 951 "plan: no cavy_slice view is loaded"
  }
  return $master
}

proc ::plan::slice_size {} {
  set master [::plan::slice_master]
  list [::plan::um [$master getWidth]] [::plan::um [$master getHeight]]
}

# Channel width for a die width: the room left by the slices, split in three
# and rounded down to the slice grid.
proc ::plan::channel {die_width slice_width} {
  set room [expr {($die_width - 4 * $slice_width) / 3}]
  expr {min($::plan::channel_most, floor($room / $::plan::slice_grid + 1e-6) * $::plan::slice_grid)}
}

proc ::plan::slice_x {index die_width slice_width} {
  expr {$index * ($slice_width + [::plan::channel $die_width $slice_width])}
}

# Shared pin channel of SRAM pair k: the SRAMs of banks 2k and 2k+1 stand on
# either side of it, the pairs spread evenly east of the sequencer's room.
# They stand against the north band of port buffers, so that the strip's
# free rows lie in one band along the slices' north edge. Their foot is
# rounded down to the 2.16 um step, which keeps the SRAM pins on the M4
# tracks.
proc ::plan::pair_channel {pair die_width die_height slice_height sram_height} {
  set pitch [expr {($die_width - $::plan::sequencer_room) / 8}]
  set center [expr {$::plan::sequencer_room + ($pair + 0.5) * $pitch}]
  set bottom [expr {floor(($die_height - $::plan::north_band - $sram_height) / $::plan::width_step + 1e-6) \
    * $::plan::width_step}]
  list [expr {$center - $::plan::pair_channel / 2}] $bottom \
    [expr {$center + $::plan::pair_channel / 2}] [expr {$bottom + $sram_height}]
}

proc ::plan::die_size {} {
  set die [[ord::get_db_block] getDieArea]
  list [::plan::um [$die xMax]] [::plan::um [$die yMax]]
}

# netlist queries
proc ::plan::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

proc ::plan::loads_of {iterm} {
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} { lappend loads $other }
  }
  return $loads
}

# Gates that feed one pin alone, up to a few levels back. A gate that also
# feeds others, as on the reset, stays free.
proc ::plan::private_cone {iterm levels} {
  set cone {}
  set gate [::plan::driver_of $iterm]
  if {$levels == 0 || $gate eq "NULL" || [[$gate getMaster] isSequential]} { return {} }
  foreach output [$gate getITerms] {
    if {[$output isOutputSignal] && [llength [::plan::loads_of $output]] > 1} { return {} }
  }
  lappend cone $gate
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend cone {*}[::plan::private_cone $input [expr {$levels - 1}]]
    }
  }
  return $cone
}

# Registers that reach a pin through gates alone, up to a few levels back
proc ::plan::source_registers {iterm levels} {
  set gate [::plan::driver_of $iterm]
  if {$gate eq "NULL" || $levels == 0} { return {} }
  if {[[$gate getMaster] isSequential]} { return [list $gate] }
  set found {}
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend found {*}[::plan::source_registers $input [expr {$levels - 1}]]
    }
  }
  return $found
}

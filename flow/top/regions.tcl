# Regions for the logic that belongs beside one macro
# Each SRAM pair's shared pin channel holds the logic that serves its two
# banks alone, since the SRAM outputs are weak and the merge path runs from
# an SRAM's outputs back to its inputs.
#
# The group memory rows leave a slice unregistered, so the lane request
# registers of slice s are held in a band just above its north pins, with
# the other registers that serve its lanes (below).
#
# The gate that clears alu_op_valid[s] in reset is held at the foot of the
# channel nearest the slice's pin, since no row lies beside the pin itself.
# The placer keeps every other cell out of a region, so the regions are kept
# small.

source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
lassign [::plan::die_size] die_width die_height
lassign [::plan::slice_size] slice_width slice_height
set row_halo 1.08

proc region_group {block name box} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  odb::dbGroup_create $region $name
}

# bank logic in the pin channels
# Each SRAM pair's shared pin channel holds the logic that serves its two
# banks alone: the gates that drive the SRAM pins with the rest of the row
# select, the store data selects with their registers, the grant decode of
# each bank, and the pair's link of the return chains. The SRAM outputs then
# stay in the channel, and only the lanes' requests and the chains' words run
# along the strip. Left to the placer, the selects spread toward the lanes
# and the request words crossed the strip 1,245 times at a mean cut, against
# 752 (run top-xbar-1).
set banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_group_memory\.u_banks\.g_merge\\?\[(\d+)\\?\]\.} $name -> bank]} {
    dict lappend banks [expr {$bank / 2}] $inst
    set data [$inst findITerm D]
    if {$data ne "NULL"} { dict lappend banks [expr {$bank / 2}] {*}[::plan::private_cone $data 6] }
  } elseif {[regexp {^u_group_memory\.u_return\.g_pair\\?\[(\d+)\\?\]\.} $name -> pair]} {
    dict lappend banks $pair $inst
  } elseif {[regexp {^u_group_memory\.u_banks\.g_grant\\?\[(\d+)\\?\]\.} $name -> bank]} {
    dict lappend banks [expr {$bank / 2}] $inst
  } elseif {[regexp {^u_group_memory\.u_banks\.u_bank(\d+)\.} $name -> bank]} {
    set sram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        dict lappend banks [expr {$bank / 2}] {*}[::plan::private_cone $input 6]
      }
    }
  }
}
dict for {pair cells} $banks {
  lassign [::plan::pair_channel $pair $die_width $die_height $slice_height $sram_height] west bottom east top
  set group [region_group $block bank_pair$pair \
    [list [expr {$west + $row_halo}] $bottom [expr {$east - $row_halo}] $top]]
  foreach cell [lsort -unique $cells] { $group addInst $cell }
}

# Gates whose loads all stand in one pin channel join it, a level at a
# time: the bank and lane decodes of the grants and of the return selects.
for {set level 0} {$level < 3} {incr level} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set homes {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]]} { dict set homes port 1 }
      foreach load [::plan::loads_of $output] {
        set group [[$load getInst] getGroup]
        dict set homes [expr {$group eq "NULL" ? {} : [$group getName]}] 1
      }
    }
    set home [dict keys $homes]
    if {[llength $home] != 1 || ![string match bank_pair* $home]} continue
    [$block findGroup $home] addInst $inst
    incr joined
  }
  utl::info FLW 983 "regions: $joined gates joined a pin channel at level $level"
}
foreach group [$block getGroups] {
  if {[string match bank_pair* [$group getName]]} {
    utl::info FLW 987 "regions: [llength [$group getInsts]] cells in the pin channel [$group getName]"
  }
}

# lane columns above each slice
# The registers that serve one lane stand in the lower part of the band
# between the slice's north edge and the SRAMs, above the lane's pins: both
# lane request registers, the return registers with the select that tells
# which chain brings the dword, the texture beat and the
# export buffer with its output register, and the gates that feed each of
# them alone. The slice's write data multiplexers join them. The crossbars
# then run along the band, and only the export and texture data cross the
# SRAMs, upright on M5 and M7. The upper part of the band stays free for the
# crossbar gates. Columns up to the SRAMs pushed those gates into the gaps
# between the pairs and doubled the overflow.
set slice_lanes 4
set lane_patterns {
  {^u_group_memory\.u_lane_request(\d)\.}                 slice
  {^u_group_memory\.second_address\\?\[(\d+)\\?\]}       13
  {^u_group_memory\.second_data\\?\[(\d+)\\?\]}          32
  {^u_group_memory\.second_high\\?\[(\d+)\\?\]}          1
  {^u_group_memory\.u_return\.g_lane\\?\[(\d+)\\?\]\.}    1
  {^u_group_memory\.u_return\.read_select\\?\[(\d+)\\?\]} 5
  {^u_sequencer\.u_texture\.beat_data\\?\[(\d+)\\?\]}     32
  {^u_sequencer\.u_texture\.beat_select\\?\[(\d+)\\?\]}   1
  {^u_sequencer\.u_export\.buffer\\?\[(\d+)\\?\]}         buffer
  {^u_sequencer\.u_export\.exp_data\\?\[(\d+)\\?\]}       32
  {^u_sequencer\.u_export\.beat_component\\?\[(\d+)\\?\]} 4
}
set columns {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {pattern bits} $lane_patterns {
    if {![regexp $pattern $name -> index]} continue
    switch $bits {
      slice { set slice $index }
      buffer { set slice [expr {$index % 512 / 32 / $slice_lanes}] }
      default { set slice [expr {$index / $bits / $slice_lanes}] }
    }
    dict lappend columns $slice $inst
    set data [$inst findITerm D]
    if {$data ne "NULL"} { dict lappend columns $slice {*}[::plan::private_cone $data 2] }
    break
  }
}

# Each lane's broadcast select stands beside its second request register:
# the gates that its high flag selects, through a buffer or inverter of the
# flag. Left free, they would sit among the banks, and the register's 45
# bits would cross the strip to them instead of the 23 of the broadcast.
foreach inst [$block getInsts] {
  if {![regexp {^u_group_memory\.second_high\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
  set slice [expr {$lane / $slice_lanes}]
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  foreach output $outputs {
    foreach load [::plan::loads_of $output] {
      set gate [$load getInst]
      if {[[$gate getMaster] isSequential]} continue
      dict lappend columns $slice $gate
      if {![regexp {^(BUF|INV|HB)} [[$gate getMaster] getName]]} continue
      foreach inner [$gate getITerms] {
        if {![$inner isOutputSignal] || [$inner getNet] eq "NULL"} continue
        foreach next [::plan::loads_of $inner] {
          if {![[[$next getInst] getMaster] isSequential]} { dict lappend columns $slice [$next getInst] }
        }
      }
    }
  }
}

# A buffer or inverter right behind a column cell joins the column too, as
# the driver of the wire that leaves it. Synthesis shares one inverter of a
# second request bit between the broadcast select and the grants, and one
# of each broadcast bit among the banks, and the placer put such inverters
# up to 240 um from the column, with the wire run out and back (run
# top-local-1).
dict for {slice cells} $columns {
  foreach cell $cells {
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [::plan::loads_of $output] {
        set gate [$load getInst]
        if {[regexp {^(BUF|INV|HB)} [[$gate getMaster] getName]]} { dict lappend columns $slice $gate }
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![regexp {^u_slice(\d)$} [$inst getName] -> slice]} continue
  foreach iterm [$inst getITerms] {
    if {[string match wr_data* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend columns $slice {*}[::plan::private_cone $iterm 2]
    }
  }
}
dict for {index cells} $columns {
  set west [::plan::slice_x $index $die_width $slice_width]
  set bottom [expr {$slice_height + $row_halo}]
  set group [region_group $block lane_column$index \
    [list $west $bottom [expr {$west + $slice_width}] [expr {$bottom + $::plan::column_band}]]]
  set free {}
  foreach cell [lsort -unique $cells] {
    if {[$cell getGroup] eq "NULL"} { lappend free $cell }
  }
  foreach cell $free { $group addInst $cell }
  utl::info FLW 985 "regions: [llength $free] cells in the lane column band above slice $index"
}

# ALU valid gates at the foot of the nearest channel
set master [::plan::slice_master]
set channel [::plan::channel $die_width $slice_width]
set feet {}
# The ports are not placed yet, so the place comes from the slice's own pin.
set valid_pin [[lindex [[$master findMTerm alu_op_valid] getMPins] 0] getBBox]
set valid_x [ord::dbu_to_microns [expr {([$valid_pin xMin] + [$valid_pin xMax]) / 2}]]
foreach bterm [$block getBTerms] {
  if {![regexp {^alu_op_valid\[(\d)\]$} [$bterm getName] -> index]} continue
  set gate NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "NULL" || [[$gate getMaster] isBlock]} continue
  set pin_x [expr {[::plan::slice_x $index $die_width $slice_width] + $valid_x}]
  set distances {}
  for {set candidate 0} {$candidate < 3} {incr candidate} {
    set middle [expr {[::plan::slice_x $candidate $die_width $slice_width] + $slice_width + $channel / 2}]
    lappend distances [list $candidate [expr {abs($middle - $pin_x)}]]
  }
  dict lappend feet [lindex [lsort -real -index 1 $distances] 0 0] $gate
}
dict for {index gates} $feet {
  set west [expr {[::plan::slice_x $index $die_width $slice_width] + $slice_width + $row_halo}]
  set east [expr {[::plan::slice_x [expr {$index + 1}] $die_width $slice_width] - $row_halo}]
  set group [region_group $block alu_valid$index [list $west 0 $east $::plan::channel_foot]]
  foreach gate $gates { $group addInst $gate }
  utl::info FLW 986 "regions: [llength $gates] ALU valid gates at the foot of channel $index"
}

# L2 pass-through: stage 1 in the channel between slices 0 and 1, a repeater
# for each bit in the channel between slices 1 and 2, and stage 2 with the
# output gates in the channel between slices 2 and 3. Each group is held to
# its channel by a region, which the placer keeps for that group alone.

source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
lassign [::plan::die_size] die_width die_height
lassign [::plan::slice_size] slice_width slice_height
set row_halo 1.08
set repeater [$db findMaster BUFx4_ASAP7_75t_R]

proc channel_region {block name channel die_width slice_width slice_height halo} {
  set west [expr {[::plan::slice_x $channel $die_width $slice_width] + $slice_width + $halo}]
  set east [expr {[::plan::slice_x [expr {$channel + 1}] $die_width $slice_width] - $halo}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $west] [ord::microns_to_dbu $::plan::channel_foot] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu $slice_height]
  odb::dbGroup_create $region $name
}

# stage flops and their input gates
set members {1 {} 2 {}}
set first_stage {}
foreach inst [$block getInsts] {
  # Bus brackets in instance names come escaped from the netlist.
  if {![regexp {^u_l2_stage([12])\.data_out\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} continue
  dict lappend members $stage $inst {*}[::plan::private_cone [$inst findITerm D] 3]
  if {$stage == 1} { dict set first_stage $bit $inst }
}
foreach stage {1 2} {
  if {[llength [dict get $members $stage]] < 576} {
    utl::error FLW 981 "l2_stages: stage $stage has [llength [dict get $members $stage]] cells, expected 576 flops and their gates"
  }
}

# output gates beside stage 2, with the registers of their shared inputs
# The reset that clears l2_out comes from a register, which sits beside the
# gates, because the gates act after the last stage within the port's budget.
set gate_registers {}
foreach bterm [$block getBTerms] {
  if {![string match l2_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    dict lappend members 2 [$iterm getInst]
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal]} continue
      dict lappend members 2 {*}[::plan::private_cone $input 2]
      foreach register [::plan::source_registers $input 3] {
        if {![string match u_l2_stage* [$register getName]]} { dict set gate_registers $register 1 }
      }
    }
  }
}
set reset_sync [dict keys $gate_registers]

# repeaters on the nets from stage 1 to stage 2
set repeaters {}
dict for {bit flop} $first_stage {
  set output [$flop findITerm QN]
  if {$output eq "NULL"} { set output [$flop findITerm Q] }
  set net [$output getNet]
  set name "l2_repeater_$bit"
  set buffer [odb::dbInst_create $block $repeater $name]
  # A net may not share its instance's name, or netlist readers refuse it.
  set driven [odb::dbNet_create $block "l2_hop_$bit"]
  foreach load [::plan::loads_of $output] {
    $load disconnect
    $load connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  # The placer's buffer removal would take the repeaters out again, so they
  # stay untouchable until global placement is done. The two hops stay
  # untouchable for good, because any buffer the repairs put on them would
  # land on a detour through the strip, there being no rows over the slices.
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $driven setDoNotTouch 1
  lappend repeaters $buffer
}

foreach {channel name cells} [list 0 l2_stage1 [dict get $members 1] 1 l2_repeaters $repeaters \
  2 l2_stage2 [concat [dict get $members 2] $reset_sync]] {
  set group [channel_region $block $name $channel $die_width $slice_width $slice_height $row_halo]
  foreach cell [lsort -unique $cells] { $group addInst $cell }
  utl::info FLW 982 "l2_stages: [llength [lsort -unique $cells]] cells held in channel $channel"
}

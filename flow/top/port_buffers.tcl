# Port buffers, before global placement
# Every switching port but the ALU edge (flow/top/prepare.tcl) gets a buffer:
# beside its pin on the north and west edges, and in the channel of its stage
# for the L2 bus, whose pins lie beside the slices. The buffers stay
# untouchable through global placement, which would else remove them, and the
# L2 nets between pin and channel stay so for good.

source [file dirname [info script]]/plan.tcl

set buffer_cell BUFx4_ASAP7_75t_R
set inset 2.0

set block [ord::get_db_block]
lassign [::plan::die_size] die_width die_height
lassign [::plan::slice_size] slice_width slice_height
set channel [::plan::channel $die_width $slice_width]
set stage_x [dict create \
  l2_in [expr {$slice_width + $channel / 2}] \
  l2_out [expr {[::plan::slice_x 2 $die_width $slice_width] + $slice_width + $channel / 2}]]
set stage_group [dict create l2_in [$block findGroup l2_stage1] l2_out [$block findGroup l2_stage2]]

set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(alu|clk)_} $name]} continue

  # tied outputs stay as they are
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {$tied || [llength [$net getITerms]] == 0} continue

  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set bus [lindex [split $name \[] 0]
  if {[dict exists $stage_x $bus]} {
    set x [dict get $stage_x $bus]
  } elseif {$y > $die_height - $inset} {
    set y [expr {$die_height - $inset}]
  } else {
    set x $inset
  }

  set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setDoNotTouch 1
  if {[dict exists $stage_group $bus]} {
    [dict get $stage_group $bus] addInst $inst
    [$bterm getNet] setDoNotTouch 1
  }
  incr count
}
utl::info FLW 991 "port_buffers: $count ports buffered"

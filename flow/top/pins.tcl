# Top pins
# South: the ALU edge, each pin a copy of the slice pin it joins, as mapped by
# constraints/alu_edge_pins.tsv. North: texture and export data above the
# lanes they serve, their handshakes above the sequencer. West: dispatch,
# register port, clocks, resets and test beside the strip, and l2_in beside
# the slices on M6. East: l2_out level with l2_in.

source [file dirname [info script]]/plan.tcl

set root [file normalize [file dirname [info script]]/../..]
set pin_table $root/constraints/alu_edge_pins.tsv
set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set pin_sizes {M4 {0.192 0.024} M5 {0.024 0.192} M6 {0.192 0.032} M7 {0.032 0.192}}
set edge_margin 1.0

set block [ord::get_db_block]
lassign [::plan::die_size] die_width die_height
lassign [::plan::slice_size] slice_width slice_height
set slice [::plan::slice_master]

# Hooks run inside a procedure, so tables go in as arguments.
proc place_on_track {name layer along edge die tracks sizes} {
  lassign [dict get $tracks $layer] offset pitch
  lassign [dict get $sizes $layer] width height
  lassign $die die_width die_height
  set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
  switch $edge {
    west { set location [list [expr {$width / 2}] $along] }
    east { set location [list [expr {$die_width - $width / 2}] $along] }
    north { set location [list $along [expr {$die_height - $height / 2}]] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
}

# names spread evenly over a stretch of one edge, one track apart at least
proc spread {names layer low high edge die tracks sizes} {
  lassign [dict get $tracks $layer] offset pitch
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last [expr {int(floor(($high - $offset) / $pitch))}]
  set slots [expr {$last - $first + 1}]
  if {$slots < [llength $names]} {
    utl::error FLW 971 "pins: [llength $names] pins for $slots $layer tracks on the $edge edge"
  }
  set index 0
  foreach name $names {
    set track [expr {$first + int(double($index) * $slots / [llength $names])}]
    place_on_track $name $layer [expr {$offset + $track * $pitch}] $edge $die $tracks $sizes
    incr index
  }
}

proc bus {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

set die [list $die_width $die_height]
set placed 0

# ALU edge
set table [open $pin_table]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match order* $line]} continue
  lassign [split $line \t] order top_port top_bit slice_index slice_port slice_bit
  set slice_pin [expr {$slice_port in {alu_op_valid alu_res_valid} ? $slice_port : "$slice_port\[$slice_bit\]"}]
  set mterm [$slice findMTerm $slice_pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 972 "pins: the slice view has no pin $slice_pin"
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set x [expr {[::plan::slice_x $slice_index $die_width $slice_width] + \
    [::plan::um [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
  set y [::plan::um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  place_pin -pin_name "$top_port\[$top_bit\]" -layer [[$shape getTechLayer] getName] \
    -location [list $x $y] -pin_size [list [::plan::um [$shape getDX]] [::plan::um [$shape getDY]]]
  incr placed
}
close $table

# north edge, lane by lane above the slices
set lane_width [expr {$slice_width / 4}]
for {set lane 0} {$lane < 16} {incr lane} {
  set west [expr {[::plan::slice_x [expr {$lane / 4}] $die_width $slice_width] + ($lane % 4) * $lane_width}]
  set names {}
  foreach tex [bus tex_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    exp [bus exp_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] {
    lappend names $tex $exp
  }
  spread $names M5 [expr {$west + $edge_margin}] [expr {$west + $lane_width - $edge_margin}] north $die $tracks $pin_sizes
  incr placed [llength $names]
}
set handshakes [concat tex_valid tex_ready [bus tex_tag 0 23] exp_valid exp_ready]
spread $handshakes M7 $edge_margin [expr {$::plan::sequencer_room - $edge_margin}] north $die $tracks $pin_sizes
incr placed [llength $handshakes]

# west edge beside the strip, from south to north
set scan {}
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { incr chains }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west [concat $scan test_mode scan_en rst_core_n rst_fabric_n rst_reg_n clk_core clk_fabric clk_reg \
  reg_req reg_ack reg_write [bus reg_addr 0 15] [bus reg_wdata 0 31] [bus reg_rdata 0 31] \
  disp_valid disp_ready [bus disp_clause 0 127]]
spread $west M4 [expr {$slice_height + $edge_margin}] [expr {$die_height - $edge_margin}] west $die $tracks $pin_sizes
incr placed [llength $west]

# L2 bus beside the slices, straight across on M6
spread [bus l2_in 0 575] M6 $edge_margin [expr {$slice_height - $edge_margin}] west $die $tracks $pin_sizes
spread [bus l2_out 0 575] M6 $edge_margin [expr {$slice_height - $edge_margin}] east $die $tracks $pin_sizes
incr placed 1152

utl::info FLW 973 "pins: $placed of [llength [$block getBTerms]] ports placed"
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 974 "pins: [llength [$block getBTerms]] ports, $placed placed"
}

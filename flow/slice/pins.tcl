# Slice pins
# The ALU edge runs along the south edge in the committed order of
# constraints/alu_edge_pins.tsv. The ports to and from the top run along the
# north edge between the SRAM columns, each lane's rows above its lane and
# the command word in the middle.

set root [file normalize [file dirname [info script]]/../..]
set pin_table $root/constraints/alu_edge_pins.tsv
set pin_sizes {M3 {0.018 0.144} M5 {0.024 0.192}}
set track_steps {M3 {0.009 0.036} M5 {0.012 0.048}}
set sram_clearance 3.0

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Hooks run inside a procedure, so the pin shapes go in as arguments.
proc place_edge_pin {name layer x y_edge sizes} {
  lassign [dict get $sizes $layer] width length
  set y [expr {$y_edge == 0 ? $length / 2 : $y_edge - $length / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
}

# ALU edge
set lane_width [expr {$die_width / 4}]
if {abs($die_width / 1.152 - round($die_width / 1.152)) > 1e-6} {
  utl::error FLW 941 "pins: die width $die_width um is no multiple of 1.152 um"
}
set table [open $pin_table]
set south 0
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match order* $line]} continue
  lassign [split $line \t] order top_port top_bit slice port bit lane lane_in_slice layer offset
  if {$slice != 0} continue
  if {$offset > $lane_width - 0.5} {
    utl::error FLW 942 "pins: lane width $lane_width um is short of the pin at $offset um"
  }
  set name [expr {$port in {alu_op_valid alu_res_valid} ? $port : "$port\[$bit\]"}]
  place_edge_pin $name $layer [expr {$lane_in_slice * $lane_width + $offset}] 0 $pin_sizes
  incr south
}
close $table

# north edge, between the SRAM columns
# The columns stand flush with the core's west and east edges
# (flow/slice/macros.tcl), which are known before the macros are placed.
set core [$block getCoreArea]
set sram_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_width [expr {max($sram_width, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
  }
}
set west [expr {[ord::dbu_to_microns [$core xMin]] + $sram_width + $sram_clearance}]
set east [expr {[ord::dbu_to_microns [$core xMax]] - $sram_width - $sram_clearance}]

proc lane_rows {lane} {
  set names {}
  foreach port {wr_data gm_req_addr gm_req_data} {
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} { lappend names "$port\[$bit\]" }
  }
  for {set component 0} {$component < 4} {incr component} {
    set base [expr {128 * $component + 32 * $lane}]
    for {set bit $base} {$bit < $base + 32} {incr bit} { lappend names "exp_rd_data\[$bit\]" }
  }
  return $names
}

set middle {clk_core rst_core_n wr_load test_mode scan_en}
foreach bterm [$block getBTerms] {
  if {[string match cmd_word* [$bterm getName]]} { lappend middle [$bterm getName] }
}
set north [concat [lane_rows 0] [lane_rows 1] $middle [lane_rows 2] [lane_rows 3]]

# scan ports spread evenly, chain i above the i-th strip of flops
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { incr chains }
}
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int(($chain + 0.5) * [llength $north] / $chains)}]
  set north [linsert $north $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# every M3 and M5 track between the columns, spread over evenly
set slots {}
dict for {layer step} $track_steps {
  lassign $step offset pitch
  for {set x [expr {$offset + ceil(($west - $offset) / $pitch) * $pitch}]} {$x <= $east} {set x [expr {$x + $pitch}]} {
    lappend slots [list [format %.3f $x] $layer]
  }
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < [llength $north]} {
  utl::error FLW 943 "pins: [llength $north] north pins for [llength $slots] tracks"
}
set index 0
foreach name $north {
  lassign [lindex $slots [expr {int(double($index) * [llength $slots] / [llength $north])}]] x layer
  place_edge_pin $name $layer $x $die_height $pin_sizes
  incr index
}

utl::info FLW 944 "pins: $south on the south edge, [llength $north] on the north edge from $west to $east um"
if {$south + [llength $north] != [llength [$block getBTerms]]} {
  utl::error FLW 945 "pins: [llength [$block getBTerms]] ports, [expr {$south + [llength $north]}] placed"
}

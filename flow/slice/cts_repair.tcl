# After the clock tree: SRAM clocks, port budgets, setup and hold repair

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own, fed from the net that feeds the leaf
# buffer of the nearest register that the ungated tree clocks, so the SRAM
# sits at the depth of the registers around it. Hung on the leaf net itself,
# an SRAM 15 to 53 um away slowed the leaf so much that its registers were
# clocked 80 ps late with 180 ps of slew. The tree also buffers the branches
# behind the clock gates, so each leaf is traced back through its buffers to
# the clock port, and a leaf behind a gate is refused: an SRAM on it would
# be clocked only while the gate is open.
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set block [ord::get_db_block]
set leaves {}
set checked [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $checked $name]} {
    dict set checked $name [ungated_leaf $net]
  }
  if {![dict get $checked $name]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net]
}
if {![llength $leaves]} {
  utl::error FLW 963 "cts: no register is clocked by the ungated tree"
}
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_index 0
set sram_feeds [dict create]
foreach {name clock} $::cavy_sram_clocks {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set px [$box xCenter]
  set py [$box yCenter]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  # The buffer stands just beyond the rows' cut, level with the SRAM's pin.
  incr sram_index
  set buffer_name "clkbuf_sram_$sram_index"
  set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
  set driven [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $driven setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $driven
  $iterm connect $driven
  set halo [ord::microns_to_dbu 3.24]
  if {$px > [[$inst getBBox] xCenter]} {
    set bx [expr {$px + $halo}]
  } else {
    set bx [expr {$px - $halo - [$sram_buffer getWidth]}]
  }
  $buffer setLocation $bx [expr {$py - [$sram_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 [format "cts: %s clk on %s from %s, beside %s %.1f um away" \
    $name $buffer_name [$feed getName] [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
  dict lappend sram_feeds [$feed getName] $buffer_name
}

# The SRAM buffers and their wires load nets that the tree sized for its
# leaves alone, so the driver of each such net takes the tree's largest cell
# (CTS_ARGS in flow/slice/config.mk). Three SRAMs on one BUFx8 net left its
# own registers 33 ps late at global route (run slice-skew-1).
set feed_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name buffers} $sram_feeds {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![string match BUF* $master] || $master eq [$feed_buffer getName]} continue
  $driver swapMaster $feed_buffer
  utl::info FLW 967 "cts: $name feeds [join $buffers {, }]; its driver [$driver getName] from $master to [$feed_buffer getName]"
}
detailed_placement
global_connect

# clock hops along the SRAM columns
# The tree is balanced on straight-line wires, but beside an SRAM column the
# router takes a clock hop round through the logic, since the column edge is
# full of SRAM pin wires. A 52 um hop of a write buffer entry's gated branch
# was routed 116 um long, and its 14 registers were clocked 42 ps after the
# mean at sign-off (run slice-signoff-1). So a leaf buffer that is fed by a
# single-load buffer along a column edge, at least cavy_column_hop_um away,
# moves to the end of its registers nearest its driver.
set cavy_column_reach_um 6
set cavy_column_hop_um 30
proc leaf_hops {block} {
  set hops {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![[[$iterm getInst] getMaster] isSequential]} { set registers {}; break }
      lappend registers [$iterm getInst]
    }
    if {![llength $registers]} continue
    set feed [[$inst findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || [llength [$feed getITerms]] != 2} continue
    lappend hops [list $inst [$driver getInst] $registers]
  }
  return $hops
}
# column edges facing the logic, at the soft halo of flow/slice/config.mk
set halo [ord::microns_to_dbu 6.48]
set column_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    lappend column_edges [expr {[$box xMax] + $halo}]
  } else {
    lappend column_edges [expr {[$box xMin] - $halo}]
  }
}
set column_edges [lsort -unique -integer $column_edges]
set reach [ord::microns_to_dbu $cavy_column_reach_um]
set moved 0
set hops [leaf_hops $block]
foreach hop $hops {
  lassign $hop leaf driver registers
  lassign [$driver getLocation] dx dy
  lassign [$leaf getLocation] lx ly
  if {[ord::dbu_to_microns [expr {abs($dx - $lx) + abs($dy - $ly)}]] < $cavy_column_hop_um} continue
  set along 0
  foreach edge $column_edges {
    if {abs($dx - $edge) <= $reach && abs($lx - $edge) <= $reach} { set along 1 }
  }
  if {!$along} continue
  set xs [lmap register $registers { lindex [$register getLocation] 0 }]
  set ys [lmap register $registers { lindex [$register getLocation] 1 }]
  set x [expr {min(max($dx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($dy, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  $leaf setLocation $x $y
  incr moved
  utl::info FLW 964 [format "cts: %s, %d registers, %.1f um from %s along a column; moved %.1f um to (%.1f, %.1f)" \
    [$leaf getName] [llength $registers] [ord::dbu_to_microns [expr {abs($dx - $lx) + abs($dy - $ly)}]] \
    [$driver getName] [ord::dbu_to_microns [expr {abs($x - $lx) + abs($y - $ly)}]] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
utl::info FLW 965 "cts: $moved of [llength $hops] leaf hops moved off the column edges"
if {$moved} { detailed_placement }

# port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(CAVY_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts_repair: before repair"
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# setup and hold
# The SRAM inputs keep a further hold margin, on top of the flow's, for
# their clock wire and the typical-only view.
set sram_clocks [get_pins [lmap {name clock} $::cavy_sram_clocks { string cat $name /clk }]]
set hold_uncertainty [expr {8 + $::env(CAVY_SRAM_HOLD_MARGIN)}]
set_clock_uncertainty -hold $hold_uncertainty $sram_clocks
repair_timing_helper
unset_clock_uncertainty -hold $sram_clocks
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts_repair: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

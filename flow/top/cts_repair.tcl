# After the clock tree: SRAM clocks, regions, port budgets, setup and hold
# repair

set block [ord::get_db_block]

# clock root of a register pin, through the tree's buffers only
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# SRAM clock pins onto the register tree
# Each SRAM takes the leaf net of the nearest register on an ungated branch
# of its own clock, so it is clocked with the registers around it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend leaves [clock_root $clock_pin] [list $x $y $net]
}
foreach {name clock} $::cavy_sram_clocks {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set px [$box xCenter]
  set py [$box yCenter]
  if {![dict exists $leaves $clock]} {
    utl::error FLW 967 "cts_repair: no register leaf of $clock for $name"
  }
  set best NULL
  set best_distance inf
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  utl::info FLW 968 [format "cts_repair: %s clk on %s, %.1f um from its nearest register" \
    $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# channel regions back, with the tree buffers of their registers
restore_channel_regions $block $::cavy_lifted_regions
detailed_placement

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

# setup and hold, at both corners
# The SRAM inputs keep a further hold margin, on top of the flow's, for
# their clock wire and the typical-only view. Hold repair is held to a few
# passes: the worst misses lie at the slices' ALU inputs, on nets that no
# repair may touch, and the views of a slice without its own tree put its
# clock pin 1.58 pF and over 1 ns late, so that further passes only undo
# each other.
repair_timing_helper -setup
set sram_clocks [get_pins [lmap {name clock} $::cavy_sram_clocks { string cat $name /clk }]]
set_clock_uncertainty -hold [expr {8 + $::env(CAVY_SRAM_HOLD_MARGIN)}] $sram_clocks
repair_timing_helper -hold -max_passes 10
unset_clock_uncertainty -hold $sram_clocks
keep_in_regions $block
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts_repair: after repair"
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

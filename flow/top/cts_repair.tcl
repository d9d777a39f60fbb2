# After the clock tree: fabric tree, SRAM clocks, the slices' clock pins,
# port budgets, setup and hold repair

set block [ord::get_db_block]

# fabric tree in the channels
# The tree builder and the legalizer keep cells of no region out of every
# region, which left the fabric tree's buffers up to 100 um from the L2 flops
# in the channels. That tree is built again with the channel regions lifted,
# and its buffers join the regions of their loads when these come back.
set fabric [[$block findBTerm clk_fabric] getNet]
set lifted [lift_channel_regions $block]
clock_tree_synthesis -clk_nets $fabric {*}$::env(CTS_ARGS)
restore_channel_regions $block $lifted
detailed_placement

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

# slices against the registers they talk to
# The tree builder balances a slice's clock pin with the late clock tree path
# of its view (about 390 ps), where the slice's registers see the mean (355
# ps), and the late derate lengthens the top's own path, which is twice as
# long. The slices therefore come out some 40 ps early, and the gated
# branches spread the registers that talk to a slice over up to 85 ps. Those
# registers are first drawn together by faster gates and leaves, or by taking
# a gate's clock one level higher up the tree, and each slice's pin is then
# delayed to the middle of its registers' arrivals.
proc clock_arrival {pin} { get_property $pin arrival_max_rise }

proc slice_talkers {slices} {
  set clock_pin_of {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set talkers {}
  foreach slice $slices {
    set owners {}
    foreach start [get_fanin -to [get_pins -filter "direction == input" $slice/*] -startpoints_only -flat] {
      dict set owners [get_full_name [get_cells -of_objects $start]] 1
    }
    foreach end [get_fanout -from [get_pins -filter "direction == output" $slice/*] -endpoints_only -flat] {
      dict set owners [get_full_name [get_cells -of_objects $end]] 1
    }
    set pins {}
    foreach owner [dict keys $owners] {
      if {$owner ni $slices && [dict exists $clock_pin_of $owner]} { lappend pins [dict get $clock_pin_of $owner] }
    }
    dict set talkers $slice $pins
  }
  return $talkers
}

proc arrival_span {pins} {
  set early Inf
  set late -Inf
  foreach pin $pins {
    set value [clock_arrival $pin]
    set early [expr {min($early, $value)}]
    set late [expr {max($late, $value)}]
  }
  return [list $early $late]
}

# widest span of arrivals over the slices, and the sum of the spans
proc span_score {talkers} {
  set widest 0.0
  set sum 0.0
  foreach {slice pins} $talkers {
    lassign [arrival_span $pins] early late
    set widest [expr {max($widest, $late - $early)}]
    set sum [expr {$sum + $late - $early}]
  }
  return [list $widest $sum]
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# leaf of a register's clock pin, and the nearest clock gate above it
proc branch_cells {block pin} {
  set leaf [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
  set cell $leaf
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [expr {$cell eq $leaf ? [list $leaf] : [list $leaf $cell]}]
    }
    set driver [[[clock_input $cell] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
  }
  return [list $leaf]
}

# Clock gates are barred from the repairs, so all of them are the weakest
# RVT gate, whose slow edge costs a gated branch up to 30 ps.
proc branch_moves {cell late} {
  set master [[$cell getMaster] getName]
  if {[string match ICG* $master]} {
    set masters [expr {$late ? {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L} : {ICGx1_ASAP7_75t_R}}]
  } else {
    set masters [expr {$late ? {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} : {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_L}}]
  }
  set moves [lmap name $masters { if {$name eq $master} continue; list swap $name }]
  if {$late} { lappend moves [list lift {}] }
  return $moves
}

proc apply_move {cell move} {
  lassign $move kind name
  if {$kind eq "swap"} {
    set old [[$cell getMaster] getName]
    $cell swapMaster [[ord::get_db] findMaster $name]
    return [list swap $old]
  }
  set input [clock_input $cell]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return {} }
  $input disconnect
  $input connect [[[$driver getInst] findITerm A] getNet]
  return [list connect $net]
}

proc undo_move {cell undo} {
  lassign $undo kind value
  if {$kind eq "swap"} {
    $cell swapMaster [[ord::get_db] findMaster $value]
  } else {
    set input [clock_input $cell]
    $input disconnect
    $input connect $value
  }
}

# Each round tries every move on the cells above the latest and the earliest
# register of the widest slice, and keeps the one that narrows the spans most.
proc balance_talkers {block talkers goal} {
  set stuck {}
  set changes 0
  for {set round 0} {$round < 60} {incr round} {
    lassign [span_score $talkers] widest sum
    if {$widest <= $goal} break
    foreach {slice pins} $talkers {
      lassign [arrival_span $pins] early late
      if {$late - $early >= $widest} { set worst_slice $slice }
    }
    set ordered [lsort -real -index 0 [lmap pin [dict get $talkers $worst_slice] { list [clock_arrival $pin] $pin }]]
    set candidates {}
    foreach {late entries} [list 1 [lreverse [lrange $ordered end-100 end]] 0 [lrange $ordered 0 100]] {
      foreach entry $entries {
        set found 0
        foreach cell [branch_cells $block [lindex $entry 1]] {
          if {[list $cell $late] ni $stuck && [list $cell $late] ni $candidates} {
            lappend candidates [list $cell $late]
            set found 1
          }
        }
        if {$found} break
      }
    }
    if {![llength $candidates]} break

    set best {}
    set best_score [list $widest $sum]
    foreach candidate $candidates {
      lassign $candidate cell late
      foreach move [branch_moves $cell $late] {
        set undo [apply_move $cell $move]
        if {$undo eq ""} continue
        estimate_parasitics -placement
        set score [span_score $talkers]
        undo_move $cell $undo
        if {[lindex $score 0] <= [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1] - 0.1} {
          set best [list $cell $move]
          set best_score $score
        }
      }
    }
    if {[llength $best]} {
      lassign $best cell move
      apply_move $cell $move
      incr changes
    } else {
      lappend stuck {*}$candidates
    }
    estimate_parasitics -placement
  }
  return $changes
}

# the slice's own insertion delay: the mean of the clock tree paths of its
# view, at the sharpest edge
proc view_insertion {lib clock} {
  set stream [open $lib]
  set view [read $stream]
  close $stream
  set start [string first "pin(\"$clock\")" $view]
  set total 0.0
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $view $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\([a-z_0-9]+\)\s*\{\s*values\("([-0-9.eE]+)[,"]} $view -> value]} {
      utl::error FLW 972 "cts_repair: $lib gives no ${kind}_clock_tree_path for $clock"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2.0}]
}

# buffers in front of a slice's clock pin, the first beside the pin
proc insert_delay {block pin_name cells} {
  set box [[$block findITerm $pin_name] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  set made {}
  set load [get_pins $pin_name]
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location $location -buffer_name slice_clock_delay]
    lappend made [get_full_name $buffer]
    set load [get_pins [get_full_name $buffer]/A]
  }
  return $made
}

proc remove_delay {block pin_name made} {
  set source [[[$block findInst [lindex $made end]] findITerm A] getNet]
  set nets {}
  foreach name $made {
    set inst [$block findInst $name]
    lappend nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  [$block findITerm $pin_name] connect $source
  foreach net $nets {
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
}

estimate_parasitics -placement
set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cavy_slice"} continue
  $inst getName
}]]
set talkers [slice_talkers $slices]
lassign [span_score $talkers] widest
set changes [balance_talkers $block $talkers 40.0]
utl::info FLW 973 [format "cts_repair: %d clock cells changed, registers at the slices spread over %.1f ps, now %.1f ps" \
  $changes $widest [lindex [span_score $talkers] 0]]

# leaves left without loads by the moves above
proc remove_idle_clock_buffers {block} {
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![string match clknet* [$input getName]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
remove_idle_clock_buffers $block

# Each slice's clock pin goes to the middle of its registers' arrivals, by
# the chain of up to two buffers that comes closest. A chain from an earlier
# call is taken out first.
# The strong buffers add the smallest steps: with the small ones alone, the
# slices at the die's ends came 12 ps past the middle of their registers'
# arrivals with one buffer and further before it without (run top-split-3).
proc center_slice_clocks {block talkers insertion} {
  set delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set chains [lmap cell $delay_cells { list $cell }]
  foreach first $delay_cells {
    foreach second $delay_cells { lappend chains [list $first $second] }
  }
  foreach {slice pins} $talkers {
    set pin $slice/clk_core
    set made {}
    set driver [[[$block findITerm $pin] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match slice_clock_delay* [[$driver getInst] getName]]} {
      lappend made [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {[llength $made]} {
      remove_delay $block $pin $made
      estimate_parasitics -placement
    }
    lassign [arrival_span $pins] early late
    set target [expr {($early + $late) / 2.0}]
    set start [expr {[clock_arrival [get_pins $pin]] + $insertion}]
    set best {}
    set best_error [expr {abs($target - $start)}]
    foreach chain $chains {
      set made [insert_delay $block $pin $chain]
      estimate_parasitics -placement
      set error [expr {abs($target - [clock_arrival [get_pins $pin]] - $insertion)}]
      remove_delay $block $pin $made
      if {$error < $best_error} {
        set best $chain
        set best_error $error
      }
    }
    if {[llength $best]} { insert_delay $block $pin $best }
    estimate_parasitics -placement
    utl::info FLW 974 [format "cts_repair: %s clock at %.1f ps with its insertion, registers %.1f to %.1f ps (%d buffers)" \
      $slice [expr {[clock_arrival [get_pins $pin]] + $insertion}] $early $late [llength $best]]
  }
}

set insertion [view_insertion $::env(SLICE_VIEWS)/cavy_slice_SS.lib clk_core]
center_slice_clocks $block $talkers $insertion
detailed_placement
check_placement -verbose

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
# their clock wire and the typical-only view. Hold repair is held to ten
# passes, since misses at the slices' ALU inputs lie on nets that no repair
# may touch, and further passes there only undo each other.
repair_timing_helper -setup
set sram_clocks [get_pins [lmap {name clock} $::cavy_sram_clocks { string cat $name /clk }]]
set_clock_uncertainty -hold [expr {8 + $::env(CAVY_SRAM_HOLD_MARGIN)}] $sram_clocks
repair_timing_helper -hold -max_passes 10
unset_clock_uncertainty -hold $sram_clocks
keep_in_regions $block
detailed_placement

# The repairs' cells shift the clocks by a few ps, so the slices' pins are
# set once more.
estimate_parasitics -placement
balance_talkers $block $talkers 40.0
remove_idle_clock_buffers $block
center_slice_clocks $block $talkers $insertion
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts_repair: after repair"
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

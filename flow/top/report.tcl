# Top stage report: the common cell counts and timing with the slice's view
# of the report's corner, then the outline figures and the ten worst paths in full
# Environment: as flow/common/report_stage.tcl, and SLICE_VIEWS. STAGE_TREE
# (placement or extracted) times a stage behind the clock tree.

read_liberty $::env(SLICE_VIEWS)/cavy_slice_[expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "SS"}].lib
source [file dirname [info script]]/../common/report_stage.tcl

# outline
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set slices {}
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cavy_slice"} {
    set box [$inst getBBox]
    lappend slices [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMax]]]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set own_area [expr {$own_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set slices [lsort -real -index 0 $slices]
set channels {}
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  lappend channels [format %.3f [expr {[lindex $east 0] - [lindex $west 1]}]]
}
set slice_area 0.0
set strip $die_height
foreach slice $slices {
  lassign $slice x0 x1 y1
  set slice_area [expr {$slice_area + ($x1 - $x0) * $y1}]
  set strip [expr {min($strip, $die_height - $y1)}]
}
set report [open $::env(STAGE_REPORTS)/outline.txt w]
puts $report [format "die_um        %.3f x %.3f" $die_width $die_height]
puts $report "slice_x_um    [lmap slice $slices { format %.3f [lindex $slice 0] }]"
puts $report "channels_um   $channels"
puts $report [format "strip_um      %.3f" $strip]
puts $report [format "own_um2       %.1f (cells, taps and SRAMs)" $own_area]
puts $report [format "free_um2      %.1f (die less the slices)" [expr {$die_width * $die_height - $slice_area}]]
puts $report [format "own_share     %.1f%%" [expr {100 * $own_area / ($die_width * $die_height - $slice_area)}]]
close $report

if {[info exists ::env(STAGE_TIMING)] && $::env(STAGE_TIMING)} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $::env(STAGE_REPORTS)/worst_paths_full.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_REPORTS)/hold_paths.txt
}

# timing behind the clock tree, at the stage report's corner
# The constraints follow the wires, so that the port delays' reference pin
# is picked with them, and the wires are read again for the SDC's loads.
if {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE) ne ""} {
  set kit $::env(PLATFORM_DIR)
  set spef $::env(STAGE_REPORTS)/stage$suffix.spef
  source $kit/setRC.tcl
  if {$::env(STAGE_TREE) eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  if {$::env(STAGE_TREE) eq "extracted"} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }

  set summary [open $::env(STAGE_REPORTS)/timing_summary$suffix.txt w]
  puts $summary [format "worst slack max %.1f" [sta::worst_slack -max]]
  puts $summary [format "worst slack min %.1f" [sta::worst_slack -min]]
  puts $summary [format "tns max %.1f" [sta::total_negative_slack -max]]
  close $summary
  report_clock_skew > $::env(STAGE_REPORTS)/clock_skew$suffix.txt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $::env(STAGE_REPORTS)/worst_paths_full$suffix.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_REPORTS)/hold_paths$suffix.txt
  report_check_types -max_slew -max_capacitance -violators > $::env(STAGE_REPORTS)/electrical$suffix.txt
  report_failing_paths -format tsv -max_count 40 -file $::env(STAGE_REPORTS)/failing$suffix.tsv
}

# Cell counts and, for placed stages, timing at one corner
# Environment: PLATFORM_DIR, STAGE_ODB, STAGE_SDC, STAGE_REPORTS, and
# STAGE_TIMING at 1 for a placed database (placement parasitics) or 2 for a
# routed one (extracted parasitics). STAGE_CORNER is SS unless set to TT or
# FF; a corner other than SS writes its reports with the corner's name.

set kit $::env(PLATFORM_DIR)
set out $::env(STAGE_REPORTS)
set corner [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "SS"}]
set suffix [expr {$corner eq "SS" ? "" : "_$corner"}]
set ::env(CAVY_CORNER) $corner
file mkdir $out

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] { read_liberty $lib }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_db $::env(STAGE_ODB)

# cell counts
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 inverters 0 clock_gates 0 \
  rvt 0 lvt 0 slvt 0 taps 0 macros 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -regexp -- $name {
    {^DFF} { dict incr counts flops }
    {^SDF} { dict incr counts flops; dict incr counts scan_flops }
    {^BUF} { dict incr counts buffers }
    {^INV} { dict incr counts inverters }
    {^ICG} { dict incr counts clock_gates }
  }
  switch -regexp -- $name {
    {_SL$} { dict incr counts slvt }
    {_L$} { dict incr counts lvt }
    {_R$} { dict incr counts rvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set report [open $out/cells$suffix.txt w]
dict for {key value} $counts { puts $report [format "%-12s %d" $key $value] }
puts $report [format "%-12s %.1f%%" slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $report [format "%-12s %.1f" cell_um2 $cell_area]
puts $report [format "%-12s %.1f" macro_um2 $macro_area]
if {$core_area > 0} {
  puts $report [format "%-12s %.1f" core_um2 $core_area]
  puts $report [format "%-12s %.1f%%" utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}
close $report

# timing with placement parasitics and ideal clocks, or extracted
# parasitics and the tree
set timing [expr {[info exists ::env(STAGE_TIMING)] ? $::env(STAGE_TIMING) : 0}]
if {$timing == 2} {
  # The timer sees extracted wires only once they are read back as SPEF. The
  # constraints follow them, so that the port delays' reference pin is picked
  # with the wires, and the SPEF is read once more since the constraints'
  # loads are timed wrongly until it is.
  source $kit/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/stage$suffix.spef
  read_spef $out/stage$suffix.spef
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out/stage$suffix.spef

  report_tns > $out/timing_summary$suffix.txt
  report_wns >> $out/timing_summary$suffix.txt
  report_worst_slack -max >> $out/timing_summary$suffix.txt
  report_worst_slack -min >> $out/timing_summary$suffix.txt
  report_tns -min >> $out/timing_summary$suffix.txt
  report_clock_skew >> $out/timing_summary$suffix.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/worst_paths$suffix.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold_paths$suffix.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical$suffix.txt
  report_failing_paths -format tsv -max_count 60 -file $out/failing$suffix.tsv
} elseif {$timing == 1} {
  read_sdc $::env(STAGE_SDC)
  source $kit/setRC.tcl
  estimate_parasitics -placement

  report_tns > $out/timing_summary.txt
  report_wns >> $out/timing_summary.txt
  report_worst_slack -max >> $out/timing_summary.txt
  report_worst_slack -min >> $out/timing_summary.txt

  set paths [open $out/worst_paths.tsv w]
  puts $paths "slack_ps\tstartpoint\tendpoint"
  foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $paths [format "%.1f\t%s\t%s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  close $paths

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/worst_paths.txt
  report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
  report_failing_paths -format tsv -max_count 40 -file $out/failing.tsv
  check_routability -report_file $out/congestion.rpt > $out/routability.txt
}

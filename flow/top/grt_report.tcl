# After global route: overflow by layer and gcell, timing on the routes at
# both corners
# The gcell table feeds flow/common/congestion_picture.py. The overflow sum
# in grt_overflow.txt decides whether detailed routing may start.

set out $::env(REPORTS_DIR)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set layers [lmap name {M2 M3 M4 M5 M6 M7} { $tech findLayer $name }]

# usage of each gcell
set table [open $out/grt_gcells.csv w]
puts $table "x0,y0,x1,y1,[join [lmap layer $layers { string cat [$layer getName]_use,[$layer getName]_cap }] ,]"
set totals {}
foreach layer $layers { dict set totals [$layer getName] {0 0 0 0} }
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set row [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      lappend row $usage $capacity
      set excess [expr {max(0, $usage - $capacity)}]
      lassign [dict get $totals [$layer getName]] sum_capacity sum_usage overflow over
      dict set totals [$layer getName] [list [expr {$sum_capacity + $capacity}] [expr {$sum_usage + $usage}] \
        [expr {$overflow + $excess}] [expr {$over + ($excess > 0)}]]
    }
    puts $table [join $row ,]
  }
}
close $table

set summary [open $out/grt_overflow.txt w]
puts $summary [format "%-6s %10s %10s %7s %9s %9s" layer capacity usage use% overflow gcells_over]
set total_overflow 0
dict for {name values} $totals {
  lassign $values capacity usage overflow over
  puts $summary [format "%-6s %10.0f %10.0f %6.1f%% %9.0f %9.0f" $name $capacity $usage \
    [expr {100.0 * $usage / max(1, $capacity)}] $overflow $over]
  set total_overflow [expr {$total_overflow + $overflow}]
}
puts $summary [format "total_overflow %.0f" $total_overflow]
close $summary

# timing on the routes
set report [open $out/grt_timing.txt w]
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
foreach scene [sta::scenes] {
  puts $report "hold_[$scene name]_ps [format %.1f [sta::worst_slack -min -scene [$scene name]]]"
}
close $report
report_clock_skew > $out/grt_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/grt_hold_paths.txt
report_failing_paths -format tsv -max_count 60 -file $out/grt_failing.tsv
report_check_types -max_slew -max_capacitance -violators > $out/grt_electrical.txt

# macro outlines for the picture
set macros [open $out/grt_macros.csv w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $macros [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
}
close $macros

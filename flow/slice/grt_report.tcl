# After global route: overflow by layer and by gcell, timing at both corners
# The gcell table feeds flow/common/congestion_picture.py.

set out $::env(REPORTS_DIR)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers {}
foreach name {M2 M3 M4 M5} { lappend layers [$tech findLayer $name] }

# overflow by layer and gcell
set cells [open $out/grt_gcells.csv w]
puts $cells "x0,y0,x1,y1,[join [lmap layer $layers { string cat [$layer getName]_use,[$layer getName]_cap }] ,]"
foreach layer $layers {
  dict set totals [$layer getName] {0 0 0 0}
}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set row [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      lappend row $usage $capacity
      lassign [dict get $totals [$layer getName]] total_capacity total_usage overflow over
      set excess [expr {max(0, $usage - $capacity)}]
      dict set totals [$layer getName] [list [expr {$total_capacity + $capacity}] \
        [expr {$total_usage + $usage}] [expr {$overflow + $excess}] [expr {$over + ($excess > 0)}]]
    }
    puts $cells [join $row ,]
  }
}
close $cells

set summary [open $out/grt_overflow.txt w]
puts $summary [format "%-6s %10s %10s %7s %9s %9s" layer capacity usage use% overflow gcells_over]
dict for {name values} $totals {
  lassign $values capacity usage overflow over
  puts $summary [format "%-6s %10.0f %10.0f %6.1f%% %9.0f %9.0f" $name $capacity $usage \
    [expr {100.0 * $usage / max(1, $capacity)}] $overflow $over]
}
close $summary

# timing with global-route parasitics
report_worst_slack -max -digits 1 > $out/grt_timing.txt
report_tns -max -digits 1 >> $out/grt_timing.txt
report_worst_slack -min -digits 1 >> $out/grt_timing.txt
report_tns -min -digits 1 >> $out/grt_timing.txt
report_clock_skew >> $out/grt_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/grt_setup_paths.txt
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -path_delay min -scenes $name -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/grt_hold_paths_$name.txt
}
report_failing_paths -format tsv -max_count 60 -file $out/grt_failing.tsv
report_check_types -max_slew -max_capacitance -violators > $out/grt_electrical.txt

# SRAM outlines for the picture
set macros [open $out/grt_macros.csv w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $macros [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
}
close $macros

# Flat timing against each level's own, from the rows of flat_timing.tcl
# Usage: tclsh flat_timing_report.tcl FOLDER
# FOLDER holds VIEW.MODE.CORNER.tsv for the views flat, top and slice, the
# modes func and shift and the corners SS and FF.

set folder [lindex $argv 0]
set rows {}
set missing {}
foreach view {flat top slice} {
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set file $folder/$view.$mode.$corner.tsv
      if {![file isfile $file] || [file size $file] == 0} {
        lappend missing [file tail $file]
        continue
      }
      set stream [open $file]
      foreach line [split [string trim [read $stream]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 8} {
          puts "FAIL  flat_timing: unread line in $file: $line"
          exit 2
        }
        lassign $fields row_view row_mode row_corner clock setup setup_end hold hold_end
        dict set rows $view,$mode,$corner,$clock [list $setup $setup_end $hold $hold_end]
      }
      close $stream
    }
  }
}
if {[llength $missing]} {
  puts "FAIL  flat_timing: no result for [join $missing {, }]"
  exit 2
}

# A level's own figure for a clock is the worse of the top's and the slice's.
proc level_figure {rows mode corner clock column} {
  set worst ""
  foreach view {top slice} {
    if {![dict exists $rows $view,$mode,$corner,$clock]} continue
    set value [lindex [dict get $rows $view,$mode,$corner,$clock] $column]
    if {$value eq "none"} continue
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  expr {$worst eq "" ? "none" : $worst}
}

proc difference {flat level} {
  if {$flat eq "none" || $level eq "none"} { return - }
  format %+.1f [expr {$flat - $level}]
}

puts [format "%-6s %-6s %-11s %10s %10s %8s %10s %10s %8s" mode corner clock \
  flat_setup level_setup diff flat_hold level_hold diff]
set negative {}
dict for {key figures} $rows {
  lassign [split $key ,] view mode corner clock
  if {$view ne "flat"} continue
  lassign $figures setup setup_end hold hold_end
  set level_setup [level_figure $rows $mode $corner $clock 0]
  set level_hold [level_figure $rows $mode $corner $clock 2]
  puts [format "%-6s %-6s %-11s %10s %10s %8s %10s %10s %8s" $mode $corner $clock \
    $setup $level_setup [difference $setup $level_setup] $hold $level_hold [difference $hold $level_hold]]
  if {$setup ne "none" && $setup < 0} { lappend negative "setup $mode $corner $clock $setup ps at $setup_end" }
  if {$hold ne "none" && $hold < 0} { lappend negative "hold $mode $corner $clock $hold ps at $hold_end" }
}

if {[llength $negative]} {
  puts "FAIL  flat_timing: [llength $negative] negative worst slacks, such as [lindex $negative 0]"
  exit 1
}
puts "PASS  flat_timing: no negative slack across the hierarchy"
exit 0

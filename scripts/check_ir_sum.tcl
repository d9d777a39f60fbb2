# Static IR drop of the slice and the top, added rail by rail
# Usage: tclsh check_ir_sum.tcl SLICE_REPORT TOP_REPORT
# Each report is the report.json of a sign-off run that includes the ir check.

package require json

set drop_most 3.0
set rails {VDD VSS}

proc fail {message} {
  puts "FAIL  ir_sum: $message"
  exit 2
}

# Drop of each rail in % of the supply, from the ir check's items, one per
# supply net, or its figures where they name the net
proc rail_drops {report rails} {
  if {![file isfile $report]} { fail "no report $report" }
  set stream [open $report]
  if {[catch {json::json2dict [read $stream]} data]} { fail "$report is not JSON: $data" }
  close $stream
  if {![dict exists $data checks ir]} { fail "$report has no ir check" }
  set check [dict get $data checks ir]
  set status [dict get $check status]
  if {$status ni {pass fail}} { fail "the ir check of $report ended as $status" }

  set drops {}
  set figures [expr {[dict exists $check figures] ? [dict get $check figures] : {}}]
  foreach rail $rails {
    dict for {name value} $figures {
      if {[regexp -nocase "^ir_drop_pct_${rail}\$|^${rail}_ir_drop_pct\$" $name]} { dict set drops $rail $value }
    }
    if {[dict exists $drops $rail]} continue
    foreach item [dict get $check items] {
      set name [dict get $item name]
      if {![regexp "(^|/)${rail}(/|\$)" $name]} continue
      if {![regexp {([0-9]+(?:\.[0-9]+)?)\s*%} [dict get $item text] -> value]} {
        fail "$report: item $name of the ir check gives no drop in %: [dict get $item text]"
      }
      dict set drops $rail $value
    }
    if {![dict exists $drops $rail]} { fail "$report gives no IR drop for $rail" }
  }
  return $drops
}

lassign $argv slice_report top_report
if {[llength $argv] != 2} { fail "usage: check_ir_sum.tcl SLICE_REPORT TOP_REPORT" }
if {[catch {
  set slice [rail_drops $slice_report $rails]
  set top [rail_drops $top_report $rails]
} message]} {
  fail "unread report: $message"
}

puts [format "%-5s %9s %9s %9s %9s" rail slice_pct top_pct sum_pct limit_pct]
set over {}
foreach rail $rails {
  set sum [expr {[dict get $slice $rail] + [dict get $top $rail]}]
  puts [format "%-5s %9.3f %9.3f %9.3f %9.1f" $rail [dict get $slice $rail] [dict get $top $rail] $sum $drop_most]
  if {$sum > $drop_most} { lappend over [format "%s %.3f%%" $rail $sum] }
}
if {[llength $over]} {
  puts "FAIL  ir_sum: above $drop_most% on [join $over {, }]"
  exit 1
}
puts "PASS  ir_sum: both rails within $drop_most%"
exit 0

# Clock skew between the top's tree and the slices' trees, at the slow corner
# Environment: PLATFORM_DIR, CLOCK_DB (top after its clock tree), CLOCK_SDC,
# CLOCK_SLICE_LIB (the slice's slow timing view), CLOCK_SPEF (optional; the
# placement estimate stands in without it), CLOCK_SLICE_INSERTION_PS
# (optional; the slice's own insertion delay where its view has none).

set skew_most 30.0
set clock clk_core

proc fail {message} {
  puts "FAIL  clock_pins: $message"
  exit 2
}

foreach name {PLATFORM_DIR CLOCK_DB CLOCK_SDC CLOCK_SLICE_LIB} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC) $::env(CLOCK_SLICE_LIB)] {
  if {![file isfile $file]} { fail "no file $file" }
}

# The slice's own insertion delay: the mean of the clock tree paths that its
# view gives for clk_core, or the figure given from its routed database.
set stream [open $::env(CLOCK_SLICE_LIB)]
set view [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"1ps"} $view]} { fail "$::env(CLOCK_SLICE_LIB) is not in ps" }
set start [string first "pin(\"$clock\")" $view]
if {$start < 0} { fail "the slice's view has no pin $clock" }
set tree {}
foreach kind {min max} {
  set at [string first "timing_type : ${kind}_clock_tree_path;" $view $start]
  # A view written without a driving cell gives a table over the input
  # slew, whose first entry (the sharpest edge) is taken.
  if {$at < 0 || ![regexp -start $at {cell_rise\([a-z_0-9]+\)\s*\{\s*values\("([-0-9.eE]+)[,"]} $view -> value]} {
    fail "the slice's view gives no ${kind}_clock_tree_path for $clock"
  }
  dict set tree $kind $value
}
set insertion [expr {([dict get $tree min] + [dict get $tree max]) / 2.0}]
set insertion_source "view, [dict get $tree min] to [dict get $tree max] ps"
if {[info exists ::env(CLOCK_SLICE_INSERTION_PS)] && $::env(CLOCK_SLICE_INSERTION_PS) ne ""} {
  set insertion $::env(CLOCK_SLICE_INSERTION_PS)
  set insertion_source "given"
}

# slow corner
set kit $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] { read_liberty $lib }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(CLOCK_SLICE_LIB)
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file isfile $::env(CLOCK_SPEF)]} { fail "no file $::env(CLOCK_SPEF)" }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF"
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# clock pin of each register of the core clock
set clock_pin_of {}
foreach pin [all_registers -clock $clock -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

set slices {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "cavy_slice"} { lappend slices [get_full_name $inst] }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} { fail "[llength $slices] slices found, not 4" }

# each slice against the top's registers on its port paths
puts [format "%-9s %9s %9s %9s %9s %9s %9s" slice pin_ps insert_ps mean_ps registers early_ps late_ps]
set worst 0.0
set worst_text ""
set means {}
foreach slice $slices {
  set pin [get_pins $slice/$clock]
  set mean [expr {[arrival $pin] + $insertion}]
  lappend means $mean

  set registers {}
  foreach start [get_fanin -to [get_pins -filter "direction == input" $slice/*] -startpoints_only -flat] {
    set owner [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $clock_pin_of $owner] && $owner ni $slices} { dict set registers $owner 1 }
  }
  foreach end [get_fanout -from [get_pins -filter "direction == output" $slice/*] -endpoints_only -flat] {
    set owner [get_full_name [get_cells -of_objects $end]]
    if {[dict exists $clock_pin_of $owner] && $owner ni $slices} { dict set registers $owner 1 }
  }
  if {![dict size $registers]} { fail "no register of the top talks to $slice" }

  set early Inf
  set late -Inf
  foreach register [dict keys $registers] {
    set value [arrival [dict get $clock_pin_of $register]]
    set early [expr {min($early, $value)}]
    set late [expr {max($late, $value)}]
    set skew [expr {abs($value - $mean)}]
    if {$skew > $worst} {
      set worst $skew
      set worst_text [format "%s at %.1f ps against %s at %.1f ps" $register $value $slice $mean]
    }
  }
  puts [format "%-9s %9.1f %9.1f %9.1f %9d %9.1f %9.1f" $slice [arrival $pin] $insertion $mean \
    [dict size $registers] $early $late]
}

set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts [format "slices' mean arrivals spread over %.1f ps; slice insertion from the %s; %s parasitics" \
  $spread $insertion_source $parasitics]
if {$worst > $skew_most} {
  puts [format "FAIL  clock_pins: skew %.1f ps, above %.0f ps: %s" $worst $skew_most $worst_text]
  exit 1
}
puts [format "PASS  clock_pins: skew %.1f ps, at most %.0f ps (%s)" $worst $skew_most $worst_text]
exit 0

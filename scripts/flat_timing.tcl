# Worst setup and hold slack per clock of one view, mode and corner
# FLAT_VIEW is flat (the top's netlist with the four slices' netlists and
# parasitics), top (the top alone, the slices by their timing view) or slice.
# Environment: PLATFORM_DIR, FLAT_VIEW, FLAT_MODE (func or shift),
# FLAT_CORNER (SS or FF), FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_NETLIST, FLAT_SLICE_SPEF, FLAT_SLICE_LEF, FLAT_SLICE_LIB,
# FLAT_PROPAGATED (1 once the clock trees are built), FLAT_OUT (a TSV row per
# clock).

proc fail {message} {
  puts "FAIL  flat_timing: $message"
  exit 2
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc input_file {name} {
  set file [input $name]
  if {![file isfile $file]} { fail "no file $file ($name)" }
  return $file
}

set kit [input PLATFORM_DIR]
set view [input FLAT_VIEW]
set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set ::env(CAVY_CORNER) $corner
set root [file normalize [file dirname [info script]]/..]
if {$view ni {flat top slice}} { fail "FLAT_VIEW is $view" }
if {$corner ni {SS FF}} { fail "FLAT_CORNER is $corner" }
set design [expr {$view eq "slice" ? "cavy_slice" : "cavy_rf"}]
set sdc $root/constraints/$design.$mode.sdc
if {![file isfile $sdc]} { fail "no constraints $sdc" }

# every input is there before anything is read
set needed [dict get {
  flat {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF}
  top {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_LEF FLAT_SLICE_LIB}
  slice {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF}
} $view]
foreach name $needed { input_file $name }

# libraries of the corner
foreach vt {RVT LVT SLVT} {
  set libs [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]
  if {![llength $libs]} { fail "no $vt Liberty at $corner in $kit" }
  foreach lib $libs { read_liberty $lib }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {$view eq "top"} { read_liberty [input_file FLAT_SLICE_LIB] }

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x64.lef
if {$view eq "top"} { read_lef [input_file FLAT_SLICE_LEF] }

# netlists, linked with the hierarchy kept so that each slice's parasitics
# can be read under its instance
switch $view {
  flat {
    read_verilog [input_file FLAT_TOP_NETLIST]
    read_verilog [input_file FLAT_SLICE_NETLIST]
  }
  top { read_verilog [input_file FLAT_TOP_NETLIST] }
  slice { read_verilog [input_file FLAT_SLICE_NETLIST] }
}
link_design -hier $design

# Ideal clocks stand in before the trees are built.
set propagated [expr {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)}]
if {$propagated} { set ::clock_tree_built 1 }
# The shift constraints use all_fanin, which not every timer offers under
# that name.
if {[info commands all_fanin] eq ""} {
  proc all_fanin {args} { get_fanin {*}$args }
}
read_sdc $sdc
if {$propagated} { set_propagated_clock [all_clocks] }

# parasitics
switch $view {
  flat {
    read_spef [input_file FLAT_TOP_SPEF]
    # The timer sees the design flat, so the slices are found among the
    # module instances of the database. Each copy gets a module of its own.
    set slices {}
    foreach module [[ord::get_db_block] getModInsts] {
      if {[string match cavy_slice* [[$module getMaster] getName]]} { lappend slices [$module getHierarchicalName] }
    }
    if {[llength $slices] != 4} { fail "[llength $slices] slice instances, not 4" }
    foreach slice $slices {
      read_spef -path $slice [input_file FLAT_SLICE_SPEF]
    }
  }
  top { read_spef [input_file FLAT_TOP_SPEF] }
  slice { read_spef [input_file FLAT_SLICE_SPEF] }
}

# worst path per clock, by the clock that captures it
set out [open [input FLAT_OUT] w]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set row [list $view $mode $corner $name]
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -to $clock -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      lappend row [format %.1f $slack] $endpoint
    } else {
      lappend row none -
    }
  }
  puts $out [join $row \t]
  puts [join $row \t]
}
close $out
exit 0

# Static IR drop of the routed slice, fed only where the top's via stacks
# land on its M5 straps
# Environment: PLATFORM_DIR, IR_ODB, IR_SDC, IR_CONFIG (the sign-off
# configuration, whose [power] sources are the feed points) and IR_OUT.
# This is the flow's estimate at TT: the activities are the timer's
# defaults, not those of the workload, which sign-off uses.

set kit $::env(PLATFORM_DIR)
set out $::env(IR_OUT)
file mkdir $out
set supply 0.7

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] { read_liberty $lib }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_db $::env(IR_ODB)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/ir.spef
read_spef $out/ir.spef

# Each SRAM draws the 3 mW of the specification.
foreach sram [get_cells -filter "ref_name == fakeram_256x64"] {
  set_pdnsim_inst_power -inst [get_full_name $sram] -power 0.003
}
report_power > $out/power.txt

# feed points, as listed in the sign-off configuration
set config [open $::env(IR_CONFIG)]
set text [read $config]
close $config
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {![regexp "sources\\.$net = \\\[(\[^=\]*?)\\n\\\]" $text -> points]} {
    utl::error FLW 981 "ir: no sources of $net in $::env(IR_CONFIG)"
  }
  set sources [open $out/$net.vsrc w]
  set count 0
  foreach {-> layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $sources "$x, $y, 0.12, $volts"
    incr count
  }
  close $sources
  utl::info FLW 982 "ir: $net fed at $count points"
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -error_file $out/$net.errors \
    -voltage_file $out/$net.voltage.csv
}

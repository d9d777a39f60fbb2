# gatesyn script for the Cavy-RF top, with the slices as black boxes
# Run as: gatesyn tools/synth_top.tcl, with SYNTH_TOP, SYNTH_KIT, SYNTH_OUT,
# SYNTH_SDC, SYNTH_RTL, SYNTH_BLOCK and SYNTH_BLOCK_LIB set by tools/top.mk.

set top $::env(SYNTH_TOP)
set kit $::env(SYNTH_KIT)
set out $::env(SYNTH_OUT)
set block $::env(SYNTH_BLOCK)
set libs $kit/lib/NLDM
file mkdir $out

# libraries
# RVT comes first, so that it sets the units and is the primary flavour.
# The SRAM and the slice view come last, since the SRAM's Liberty is in ns.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib

# The slice's slow view gives its pin timing once the slice has been placed.
# Without it, the black box takes the default guesses at its pins.
if {$::env(SYNTH_BLOCK_LIB) ne "" && [file exists $::env(SYNTH_BLOCK_LIB)]} {
  read_liberty $::env(SYNTH_BLOCK_LIB)
} else {
  flow_warning "no timing view of $block, its pins are timed by the default guesses"
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
flow_source $kit/setRC.tcl

# cells, as for the slice
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_layout_estimate -figures {leak_price 0.3}

# registers keep their names, polarity and count for the RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# design
# Each link of the return chain stays a module of its own, so that the chain
# is not rebalanced into a tree and every link can be placed beside its SRAMs.
# Each bank's grant decode stays one too, so that no bank shares its gates.
set_keep_hierarchy cavy_gm_return_pair cavy_gm_bank_grant
read_rtl -top $top -blackbox $block {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 10 -format end > $out/synth_paths.txt
write_netlist $out/$top.v

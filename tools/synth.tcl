# gatesyn script for a hardened block of Cavy-RF
# Run as: gatesyn tools/synth.tcl, with SYNTH_TOP, SYNTH_KIT, SYNTH_OUT,
# SYNTH_SDC and SYNTH_RTL set by the caller (flow/slice.mk).

set top $::env(SYNTH_TOP)
set kit $::env(SYNTH_KIT)
set out $::env(SYNTH_OUT)
set libs $kit/lib/NLDM
file mkdir $out

# libraries
# RVT comes first, so that it sets the units and is the primary flavour.
# The SRAM comes last, since its Liberty is in ns and pF.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
flow_source $kit/setRC.tcl

# cells
# Every flop must have a scan twin of the same drive (DFFHQN to SDFH), so the
# flops without one, latches and the scan flops themselves stay out. Clock
# gates come only from the RTL wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# registers keep their names, polarity and count for the RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# wire demand
# The twelve temporary read ports of each lane left more than half of the
# slice over its M2 to M5 routing capacity after placement. A price on wire
# builds those reads as trees of multiplexers: 18% more cells, and a sixth
# of the tracks over capacity.
set_layout_estimate -figures {wire_price 0.5}

# design
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 10 -format end > $out/synth_paths.txt
write_netlist $out/$top.v

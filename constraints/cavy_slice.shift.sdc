# cavy_slice, mode shift (times in ps, capacitances in fF)

if {[file exists /opt/signoff/sdc.tcl]} {
  source /opt/signoff/sdc.tcl
} else {
  proc at_mean_arrival {clock} { list -clock $clock }
}

# clk_core at the scan shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test set-up
# Shift holds scan_en and test_mode at 1, which opens every clock gate and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM corners
# The SRAM has a typical view only (0.7 V, 25 C), so we scale it by the kit's
# own spread between corners: the clock-to-output of its flops is 1.41 to
# 1.59 times the typical at SS and 0.67 to 0.73 times at FF. SS takes the
# upper ratio with the 5% of OCV on the delays (1.59 x 1.05) and on the setup
# and hold constraints, FF the lower ratio early (0.67 x 0.95). The other
# side of each corner keeps the 10% of a typical-only view, which lies beyond
# the ratio. The flow's own sessions time both corners at once, so they take
# each corner's figure where that corner binds: the delays and the setup
# check of SS and the early delay and hold check of FF. With the hold check
# of SS at FF too, the flow put about seven hold buffers on each SRAM write
# data pin, along the column edges, where sign-off asked for three.
set sram_corner both
foreach name {CAVY_CORNER SIGNOFF_CORNER} {
  if {[info exists ::env($name)]} { set sram_corner $::env($name) }
}
if {[info exists ::SIGNOFF_CORNER]} { set sram_corner $::SIGNOFF_CORNER }
switch -- $sram_corner {
  SS { set sram_derate {0.90 1.67 1.59 1.59} }
  FF { set sram_derate {0.64 1.10 1.00 1.00} }
  TT { set sram_derate {0.90 1.10 1.00 1.00} }
  default { set sram_derate {0.64 1.67 1.00 1.59} }
}
lassign $sram_derate sram_early sram_late sram_hold sram_setup
set_timing_derate -early -cell_delay $sram_early [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay $sram_late [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check $sram_hold [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check $sram_setup [get_lib_cells */fakeram_256x64]

# drivers and loads
if {![info exists ::env(CAVY_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# every port
set outside [at_mean_arrival clk_core]
set shift_inputs [delete_from_list [all_inputs] [get_ports {clk_core scan_en test_mode}]]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

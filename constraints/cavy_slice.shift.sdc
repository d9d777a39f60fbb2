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

# The SRAM has a typical view only, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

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

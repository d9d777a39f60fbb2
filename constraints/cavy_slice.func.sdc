# cavy_slice, mode func (times in ps, capacitances in fF)

# Port delays count from the mean clock arrival at the slice's registers once
# the tree is built. Where /opt/signoff is missing the bare clock is used.
if {[file exists /opt/signoff/sdc.tcl]} {
  source /opt/signoff/sdc.tcl
} else {
  proc at_mean_arrival {clock} { list -clock $clock }
}

# clk_core
create_clock -name clk_core -period 740 [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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
# The view writer leaves the drivers out (CAVY_NO_DRIVERS), since it would
# count the clock port's driver into every arc.
if {![info exists ::env(CAVY_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The top clears alu_op_valid in reset by a gate in the nearest channel, up to
# 76 um from the pin, and the wire there and back to the port is the load.
set_load 70 [get_ports alu_op_valid]

set outside [at_mean_arrival clk_core]

# ALU edge
# The lanes abut, so the slice pins keep the top's 260 ps.
set alu_inputs [get_ports {alu_result[*] alu_res_valid}]
set alu_outputs [get_ports {alu_operand[*] alu_op_valid}]
set_input_delay {*}$outside -max 260 $alu_inputs
set_input_delay {*}$outside -min 0 $alu_inputs
set_output_delay {*}$outside -max 260 $alu_outputs
set_output_delay {*}$outside -min 0 $alu_outputs

# command word and reset from the top's registers, up to 430 um away
set command_inputs [get_ports {cmd_word[*] rst_core_n}]
set_input_delay {*}$outside -max 450 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# write register, from the return crossbar or the texture port
set write_inputs [get_ports {wr_load wr_data[*]}]
set_input_delay {*}$outside -max 440 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# group memory request rows
# They leave the SRAM outputs unregistered and are caught just above the slice.
set gm_outputs [get_ports {gm_req_addr[*] gm_req_data[*]}]
set_output_delay {*}$outside -max 140 $gm_outputs
set_output_delay {*}$outside -min 0 $gm_outputs

# export rows to the top's export buffer
set export_outputs [get_ports {exp_rd_data[*]}]
set_output_delay {*}$outside -max 380 $export_outputs
set_output_delay {*}$outside -min 0 $export_outputs

# test ports
# scan_en and test_mode are left free in this mode, so that the paths they
# start are timed and repaired at the core clock. scan_en gets more time
# because it feeds every flop through its own buffer tree.
set test_inputs [get_ports {test_mode scan_in[*]}]
set_input_delay {*}$outside -max 450 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_en changes only between the shift and the capture of a scan test,
# and never in functional operation, where it is held at 0. The tester
# changes it at the start of a 100 MHz cycle and pulses the clock 5 ns
# later, so at least 5 ns (six core periods) pass before any edge that
# samples the new value, and two core cycles for setup are safe. Hold stays
# at the same edge. The tree clocks the clock gates about 200 ps before
# their registers, and their test enables missed a single cycle by up to
# 60 ps.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

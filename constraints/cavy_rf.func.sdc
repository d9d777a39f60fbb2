# Cavy-RF top, functional mode (times in ps, loads in fF)

# The sign-off port procedures are read where they are installed. Synthesis reads the file without
# it, and then every port counts from its clock as given.
if {[file exists /opt/signoff/sdc.tcl]} {
  source /opt/signoff/sdc.tcl
} elseif {[info commands at_mean_arrival] eq ""} {
  proc at_mean_arrival {clock} { list -clock $clock }
}

set core_period 740
set fabric_period 1000
set reg_period 10000
set crossing_bound 740

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks {clk_fabric clk_reg}]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Scan is off in functional mode, with the shift enable and the reset bypass
# held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set reg [at_mean_arrival clk_reg]

# dispatch
set dispatch_in [get_ports {disp_valid disp_clause[*]}]
set_input_delay {*}$core -max 330 $dispatch_in
set_input_delay {*}$core -min 0 $dispatch_in
set_output_delay {*}$core -max 330 [get_ports disp_ready]
set_output_delay {*}$core -min 0 [get_ports disp_ready]

# ALU edge
set alu_in [get_ports {alu_result[*] alu_res_valid[*]}]
set alu_out [get_ports {alu_operand[*] alu_op_valid[*]}]
set_input_delay {*}$core -max 260 $alu_in
set_input_delay {*}$core -min 0 $alu_in
set_output_delay {*}$core -max 260 $alu_out
set_output_delay {*}$core -min 0 $alu_out

# texture return
set texture_in [get_ports {tex_valid tex_data[*] tex_tag[*]}]
set_input_delay {*}$core -max 370 $texture_in
set_input_delay {*}$core -min 0 $texture_in
set_output_delay {*}$core -max 370 [get_ports tex_ready]
set_output_delay {*}$core -min 0 [get_ports tex_ready]

# export
set export_out [get_ports {exp_valid exp_data[*]}]
set_input_delay {*}$core -max 370 [get_ports exp_ready]
set_input_delay {*}$core -min 0 [get_ports exp_ready]
set_output_delay {*}$core -max 370 $export_out
set_output_delay {*}$core -min 0 $export_out

# L2 pass-through
set_input_delay {*}$fabric -max 500 [get_ports {l2_in[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {l2_in[*]}]
set_output_delay {*}$fabric -max 500 [get_ports {l2_out[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {l2_out[*]}]

# register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 5000 $register_in
set_input_delay {*}$reg -min 0 $register_in
set_output_delay {*}$reg -max 5000 $register_out
set_output_delay {*}$reg -min 0 $register_out

# scan ports
# Scan ports of the chains of one clock: the scan_in that feeds a register of
# the clock and the scan_out that one drives, through the port buffer and the
# repeaters that the repairs put on the way. The slices' chains and the
# ports of an unstitched netlist reach no register here.
proc chain_ports {clock} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    set pins [get_pins -quiet -of_objects $cell]
    set inputs {}
    set outputs {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[string match */SI $name]} { lappend inputs $pin }
      if {[string match */Q* $name]} { lappend outputs $pin }
    }

    # back from SI to a scan_in
    set nets [get_nets -quiet -of_objects $inputs]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
      foreach port [get_ports -quiet -of_objects $nets] { lappend found [get_full_name $port] }
      set next {}
      foreach driver [get_pins -quiet -of_objects $nets -filter "direction == output"] {
        set repeater [get_cells -of_objects $driver]
        if {[regexp {^(BUF|INV|HB)} [get_property $repeater ref_name]]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $repeater -filter "direction == input"]]
        }
      }
      set nets $next
    }

    # on from the output to a scan_out
    set nets [get_nets -quiet -of_objects $outputs]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
      foreach port [get_ports -quiet -of_objects $nets] { lappend found [get_full_name $port] }
      set next {}
      foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set repeater [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|HB)} [get_property $repeater ref_name]]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]
        }
      }
      set nets $next
    }
  }
  lsort -unique [lsearch -all -inline -regexp $found {^scan_(in|out)\[}]
}

# Each chain's ports count from the clock of its own flops, as in shift, so
# that no scan port starts a crossing into the fabric or register clock.
set fabric_chains [chain_ports clk_fabric]
set reg_chains [chain_ports clk_reg]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  set domain [expr {$name in $fabric_chains ? "fabric" : $name in $reg_chains ? "reg" : "core"}]
  if {[string match scan_in* $name]} {
    set_input_delay {*}[set $domain] -max 450 $port
    set_input_delay {*}[set $domain] -min 0 $port
  } else {
    set_output_delay {*}[set $domain] -max 400 $port
    set_output_delay {*}[set $domain] -min 0 $port
  }
}

# The scan ports carry data only in shift, which the shift constraints time,
# so their functional paths are not timed.
set_false_path -from [get_ports {scan_in[*]}]
# scan data is timed in shift mode only
set_false_path -to [get_ports {scan_out[*]}]

# The reset pins are asynchronous. In this mode they reach their domains only
# through the reset synchronizers: the test bypasses beside them are
# selectors of kit cells (cavy_test_select) that test_mode, held at 0, shuts.
# Every path from a reset pin is bounded as a crossing.
foreach {pin domain} {rst_core_n core rst_fabric_n fabric rst_reg_n reg} {
  set_input_delay {*}[set $domain] 0 [get_ports $pin]
  # asynchronous crossing, bounded by one core period
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports $pin]
  # no hold check between unrelated clocks
  set_false_path -hold -from [get_ports $pin]
}

# Request and abort acknowledge of the register port cross into the core
# through two-flop synchronizers.
set core_sync_inputs [get_pins u_core_regs.u_*_sync.stage1*/D]
# asynchronous crossing, bounded by one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to $core_sync_inputs
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_reg] -to $core_sync_inputs

# Acknowledge and abort flag of the core cross into the port the same way.
set port_sync_inputs [get_pins u_reg_port.u_*_sync.stage1*/D]
# asynchronous crossing, bounded by one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $port_sync_inputs
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to $port_sync_inputs

# Address, write data and direction are held by the port while its request
# is up, and the core reads them only after the synchronized request.
set held_request [get_pins {u_reg_port.core_write*/CLK u_reg_port.core_address*/CLK u_reg_port.core_wdata*/CLK}]
# asynchronous crossing, bounded by one core period
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
# no hold check between unrelated clocks
set_false_path -hold -from $held_request -to [get_clocks clk_core]

# Read data is held by the core while its acknowledge is up, and the port
# samples it only after the synchronized acknowledge.
set held_reply [get_pins {u_core_regs.core_rdata*/CLK}]
# asynchronous crossing, bounded by one core period
set_max_delay $crossing_bound -ignore_clock_latency -from $held_reply -to [get_clocks clk_reg]
# no hold check between unrelated clocks
set_false_path -hold -from $held_reply -to [get_clocks clk_reg]

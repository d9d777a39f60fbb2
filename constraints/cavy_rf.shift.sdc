# Cavy-RF top, scan shift mode (times in ps, loads in fF)

# The sign-off port procedures are read where they are installed. Synthesis reads the file without
# it, and then every port counts from its clock as given.
if {[file exists /opt/signoff/sdc.tcl]} {
  source /opt/signoff/sdc.tcl
} elseif {[info commands at_mean_arrival] eq ""} {
  proc at_mean_arrival {clock} { list -clock $clock }
}

set shift_period 10000
set port_budget 3000
set crossing_bound 740

# clocks
# The tester runs every clock port at 100 MHz in shift.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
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

# Shift holds the scan enable high, and test_mode takes the reset
# synchronizers out of the reset paths.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set reg [at_mean_arrival clk_reg]

proc port_budget {clock inputs outputs budget} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# core ports
# The reset pin drives the core's resets straight through the bypass here.
port_budget $core \
  [get_ports {rst_core_n disp_valid disp_clause[*] alu_result[*] alu_res_valid[*] \
    tex_valid tex_data[*] tex_tag[*] exp_ready test_mode scan_en}] \
  [get_ports {disp_ready alu_operand[*] alu_op_valid[*] tex_ready exp_valid exp_data[*]}] \
  $port_budget

# L2 pass-through
port_budget $fabric [get_ports {rst_fabric_n l2_in[*]}] [get_ports {l2_out[*]}] $port_budget

# register port
port_budget $reg [get_ports {rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*]}] \
  [get_ports {reg_ack reg_rdata[*]}] $port_budget

# scan chains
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

# Each chain keeps to one clock domain, and its ports count from that
# domain's clock. The slices' chains and unstitched ports go with the core
# clock.
set chain_ports [dict create core {} \
  fabric [lsearch -all -inline [chain_ports clk_fabric] scan_out*] \
  reg [lsearch -all -inline [chain_ports clk_reg] scan_out*]]
foreach port [get_ports {scan_out[*]}] {
  set name [get_full_name $port]
  if {$name ni [concat [dict get $chain_ports fabric] [dict get $chain_ports reg]]} {
    dict lappend chain_ports core $name
  }
}
dict for {domain outputs} $chain_ports {
  if {![llength $outputs]} continue
  set inputs [lmap name $outputs { string map {scan_out scan_in} $name }]
  port_budget [set $domain] [get_ports $inputs] [get_ports $outputs] $port_budget
}

# Request and abort acknowledge of the register port cross into the core
# through two-flop synchronizers, as in functional mode.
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

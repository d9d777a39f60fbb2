# Timing ECO on the routed slice
# Setup at the slow corner and hold at both are repaired on extracted
# parasitics. The router takes up only the nets that the repair changes,
# and the fillers are laid again afterwards.

set kit $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
}
read_db $::env(ECO_IN)

# With both corners in one session, the fast corner's port delays count from
# the slow corner's mean clock arrival, so hold at the ports reads better
# here than at sign-off, which times one corner a session.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
define_process_corner -ext_model_index 0 X
set extraction [list -ext_model_file $kit/rcx_patterns.rules]

# The timer sees extracted wires only once they are read back as SPEF, and
# each corner must read it, or the fast corner is timed without them.
proc extract_for_timing {extraction file} {
  extract_parasitics {*}$extraction
  write_spef $file
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

extract_for_timing $extraction $::env(ECO_OUT)_before.spef
puts "eco: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair
# One round of the incremental flow: the repairs on extracted parasitics,
# legalizing, then global and detailed routing of the nets that changed.
# The SRAM inputs keep the further hold margin of the clock tree stage.
remove_fillers
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
set_clock_uncertainty -hold [expr {8 + $::env(CAVY_SRAM_HOLD_MARGIN)}] $sram_clocks

# The write registers take wr_data straight from the pins, and here their
# hold reads about 11 ps better at the fast corner than at sign-off (see
# the port delays above). The pins get 20 ps less minimum delay for the
# repair, so that it puts in the buffers that sign-off asks for.
set write_inputs [get_ports wr_data*]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min -20 $write_inputs
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
# SRAM read outputs
# The SRAM outputs drive weakly, and the router took some of their nets far
# around the congestion at the column edges (370 um for a span of 150), so
# their paths to the north edge and to the lanes failed after routing. Each
# output net routed longer than 150 um gets a buffer at its pin, which the
# repair does not add by itself.
set block [ord::get_db_block]
set output_buffer [get_lib_cells */BUFx6f_ASAP7_75t_SL]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [ord::dbu_to_microns [$wire getLength]] < 150} continue
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    insert_buffer -buffer_cell $output_buffer -net [get_nets [$net getName]] -location $location \
      -buffer_name sram_out -net_name sram_out
    incr buffered
  }
}
puts "eco: $buffered SRAM outputs buffered"

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold repair keeps 20 ps of setup in hand. Here the ports are timed from
# the reference register of both corners at once, which read the command
# word inputs up to 54 ps better than one corner does, and a hold buffer
# that this session took for harmless left 12 of them 10 ps short of setup
# at sign-off (run slice-edge-1).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 20
unset_clock_uncertainty -hold $sram_clocks
set_input_delay {*}$outside -min 0 $write_inputs
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 \
  -output_drc $::env(ECO_OUT)_drc.rpt

# fillers in every free site
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose

extract_for_timing $extraction $::env(ECO_OUT).spef
puts "eco: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc
write_def $::env(ECO_OUT).def

# After global placement: scan chains, then a buffer on each scan output
# The stitch joins the last flop of each chain straight to its scan_out port,
# after the placer has buffered the ports, so these ports get their buffer
# here.

source $::env(DESIGN_HOME)/flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -buffer_name scan_out_buffer -net_name scan_out_net
  incr buffered
}
utl::info FLW 954 "place: $buffered scan outputs buffered"

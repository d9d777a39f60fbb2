# Ahead of global route
# The stage reloads the platform's wire values and the SDC as written after
# the tree, so both are set again as in the clock-tree stage.
source [file dirname [info script]]/prepare.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(CAVY_SDC)
set_propagated_clock [all_clocks]

# routing layers
# A quarter of every layer is kept back for detailed routing, as the platform
# does. Over the slices the abstracts block M1 to M5, and only M6 and M7 are
# the top's.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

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

# Over the slices M6 and M7 carry only straight runs, with no cell or pin to
# reach, so there they keep a twentieth back for detailed routing instead
# of a quarter. The router spills the strip's buses onto them for some 60 um
# below the strip. Everywhere else the quarter stays.
set block [ord::get_db_block]
set die [$block getDieArea]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cavy_slice"} { lappend slices [$inst getBBox] }
}
set slices [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $slices]
set slice_top [ord::dbu_to_microns [[lindex $slices 0] yMax]]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set kept [list [list 0 $slice_top $die_width $die_height]]
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  lappend kept [list [ord::dbu_to_microns [$west xMax]] 0 [ord::dbu_to_microns [$east xMin]] $slice_top]
}
set_global_routing_layer_adjustment M6-M7 0.05
foreach box $kept {
  foreach layer {M6 M7} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 0.25
  }
}

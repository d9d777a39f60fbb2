# Views of the slice for the top: an abstract LEF, and a timing model of one
# corner (a session for each corner, so that no corner's delays leak into
# the other's model).
# Environment: PLATFORM_DIR, VIEW_ODB, VIEW_SDC, VIEW_CORNER (SS, TT or FF),
# VIEW_OUT, VIEW_PARASITICS (extracted for a routed database, placement for
# a placed one, none for a floorplan), and VIEW_LEF at 1 for the session that
# writes the LEF.

set kit $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set ::env(CAVY_CORNER) $corner
set out $::env(VIEW_OUT)
file mkdir $out

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] { read_liberty $lib }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]

# The SDC is read without its driving cells (CAVY_NO_DRIVERS), which the
# model would otherwise count into every arc.
# A routed slice is timed with its tree, so the port budgets count from the
# tree's mean arrival as they do at sign-off. Its constraints follow the
# extracted wires, as in the stage report.
source $kit/setRC.tcl
switch $::env(VIEW_PARASITICS) {
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/$design.spef
    read_spef $out/$design.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $out/$design.spef
  }
  placement {
    read_sdc $::env(VIEW_SDC)
    estimate_parasitics -placement
  }
  default { read_sdc $::env(VIEW_SDC) }
}

# The top's tree drives the clock pin, so no source latency goes in.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

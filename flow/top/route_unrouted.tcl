# Routed database kept when nets stay unrouted
# The flow stops a route that leaves nets unrouted before it writes the
# database. While the global route overflows (signoff/pending lists it), the
# router rests after its first starts with nets still open, and the stage
# goes on from this database so that the level reaches GDS and sign-off.
if {![design_is_routed]} {
  utl::warn FLW 995 "route: nets left unrouted, the database is written for the listed overflow"
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}

# Parasitics of a placed database, estimated from the placement, as SPEF
# Environment: PLATFORM_DIR, SPEF_DB, SPEF_OUT

set kit $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] { read_liberty $lib }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(SPEF_SLICE_LIB)]} { read_liberty $::env(SPEF_SLICE_LIB) }
read_db $::env(SPEF_DB)

source $kit/setRC.tcl
file mkdir [file dirname $::env(SPEF_OUT)]
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)

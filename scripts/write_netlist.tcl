# Netlist of a stage's database without taps, fill and decaps
# Environment: NETLIST_DB (read unless a design is loaded), NETLIST_OUT

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(NETLIST_DB)
}
set block [ord::get_db_block]

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict set physical [$master getName] 1
  }
}

# Verilator takes no net of the same name as an instance (the L2 repeaters
# and their nets), so for a simulation such nets are renamed, in this
# session only.
if {[info exists ::env(NETLIST_DISTINCT_NAMES)] && $::env(NETLIST_DISTINCT_NAMES)} {
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
  }
}

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_OUT)

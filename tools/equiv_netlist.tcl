# Netlist of a stage's database for the equivalence job, without the scan
# outputs, which the reference leaves out too
# Environment: EQUIV_DB, EQUIV_NETLIST

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {!$removed} {
  utl::error FLW 995 "equiv_netlist: [$block getName] has no scan_out ports"
}
utl::info FLW 996 "equiv_netlist: $removed scan_out ports removed"

# taps, fill and decaps have no function
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict set physical [$master getName] 1
  }
}

write_verilog -remove_cells [dict keys $physical] $::env(EQUIV_NETLIST)

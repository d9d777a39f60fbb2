# Bad input of the floorplan check: the placed slice with every regular
# threshold cell swapped for its SLVT twin, of the same footprint
# Environment: CASE_DB, CASE_OUT

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name _SL twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "floorplan_slvt: $swapped cells swapped to SLVT"
write_db $::env(CASE_OUT)

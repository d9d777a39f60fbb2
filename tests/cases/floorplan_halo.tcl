# Bad input of the floorplan check: the placed slice with one register moved
# against the side of the first SRAM, inside the rows' cut
# Environment: CASE_DB, CASE_OUT

read_db $::env(CASE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { set register $inst; break }
}
set box [$macro getBBox]
$register setLocation [$box xMax] [$box yMin]
puts "floorplan_halo: [$register getName] moved beside [$macro getName]"
write_db $::env(CASE_OUT)

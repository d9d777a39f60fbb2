# Bad input of the floorplan check: the placed slice with the north fifth
# of its core cut off, as an outline drawn too small would give
# Environment: CASE_DB, CASE_OUT

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set north [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 5}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $north]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $north} { odb::dbRow_destroy $row }
}
puts "floorplan_utilization: core cut back to [ord::dbu_to_microns $north] um"
write_db $::env(CASE_OUT)

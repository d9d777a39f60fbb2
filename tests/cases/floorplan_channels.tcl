# Bad input of the floorplan check: the placed top with slice 3 moved 5 um
# east, which widens the channel between slices 2 and 3 to 13.9 um
# Environment: CASE_DB, CASE_OUT

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set slice [$block findInst u_slice3]
if {$slice eq "NULL"} { error "no instance u_slice3" }
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$slice setPlacementStatus FIRM
puts "floorplan_channels: u_slice3 moved 5 um east"
write_db $::env(CASE_OUT)

# Bad input of the clock pin check: six BUFx2 put in front of the clock pin
# of slice 2, which makes its registers late against the top's
# Environment: CASE_DB, CASE_OUT

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set pin [[$block findInst u_slice2] findITerm clk_core]
set net [$pin getNet]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMax] + 2000}]

$pin disconnect
for {set stage 0} {$stage < 6} {incr stage} {
  set inst [odb::dbInst_create $block $buffer late_clock_$stage]
  $inst setLocation [expr {$x + $stage * 1000}] $y
  $inst setPlacementStatus PLACED
  set next [odb::dbNet_create $block late_clock_$stage]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $next
  set net $next
}
$pin connect $net
puts "clock_pins_late_slice: u_slice2/clk_core behind six buffers"
write_db $::env(CASE_OUT)

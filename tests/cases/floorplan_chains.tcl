# Bad input of the floorplan check: chains 0 and 1 of the placed slice joined
# into one of 1,584 flops, the first flop of chain 1 fed by the last of
# chain 0 in place of scan_in[1]
# Environment: CASE_DB, CASE_OUT, CASE_RECORD (the slice's scan_chains.tsv)

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set last_of_0 ""
set first_of_1 ""
set stream [open $::env(CASE_RECORD)]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain position instance
  if {$chain eq "0"} { set last_of_0 $instance }
  if {$chain eq "1" && $position eq "0"} { set first_of_1 $instance }
}
close $stream

set tail_net [[[$block findInst $last_of_0] findITerm QN] getNet]
set head [[$block findInst $first_of_1] findITerm SI]
$head disconnect
$head connect $tail_net
puts "floorplan_chains: $first_of_1 now follows $last_of_0"
write_db $::env(CASE_OUT)

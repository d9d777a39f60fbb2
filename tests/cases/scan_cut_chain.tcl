# Bad input of the scan shift check: chain 5 of the placed slice cut open
# before its 400th flop, whose scan input is left undriven
# Environment: NETLIST_DB, NETLIST_OUT, CASE_RECORD (the slice's scan_chains.tsv)

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

set stream [open $::env(CASE_RECORD)]
set victim ""
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain position instance
  if {$chain eq "5" && $position eq "400"} { set victim $instance }
}
close $stream
if {$victim eq ""} { error "the record has no flop 400 on chain 5" }

set inst [$block findInst $victim]
if {$inst eq "NULL"} { error "no instance $victim" }
[$inst findITerm SI] disconnect
puts "scan_cut_chain: SI of $victim disconnected"

source [file dirname [info script]]/../../scripts/write_netlist.tcl

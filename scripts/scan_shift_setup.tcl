# Ports, chains and clocks of a netlist for scan_shift_tb.sv
# Usage: tclsh scan_shift_setup.tcl LEVEL NETLIST RECORD OUTPUT [BLOCK_NETLIST BLOCK_RECORD]
# RECORD is the stitcher's scan_chains.tsv, or "none" for a level with no
# chains of its own yet.

set chain_limit 1000
set window 64
set margin 100

proc fail {message} {
  puts stderr "scan_shift_setup: $message"
  exit 2
}

# Port declarations of one module, read from its header
proc module_ports {netlist module} {
  set stream [open $netlist]
  set ports {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      if {[regexp "^module\\s+$module\\s*\\(" $line]} { set inside 1 }
      continue
    }
    if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} break
    if {[regexp {^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
      close $stream
      fail "unread port line in $netlist: $line"
    }
  }
  close $stream
  if {!$inside} { fail "$netlist defines no module $module" }
  if {![llength $ports]} { fail "module $module in $netlist has no ports" }
  return $ports
}

proc first_module {netlist} {
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
      close $stream
      return $name
    }
  }
  close $stream
  fail "no module in $netlist"
}

# chain index -> {length domain}, from the stitcher's record
proc read_record {record} {
  set stream [open $record]
  set chains {}
  set header [gets $stream]
  if {[split $header \t] ne {chain position instance domain}} {
    fail "$record does not start with the stitcher's header: $header"
  }
  while {[gets $stream line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]]
        || ![string is integer -strict [lindex $fields 1]]} {
      fail "unread line in $record: $line"
    }
    lassign $fields chain position instance domain
    set length [expr {[dict exists $chains $chain] ? [lindex [dict get $chains $chain] 0] : 0}]
    if {$position != $length} { fail "$record: chain $chain has position $position after $length flops" }
    set clock [lindex $domain 0]
    if {$length && $clock ne [lindex [dict get $chains $chain] 1]} {
      fail "$record: chain $chain mixes clocks $clock and [lindex [dict get $chains $chain] 1]"
    }
    dict set chains $chain [list [expr {$length + 1}] $clock]
  }
  close $stream
  if {![dict size $chains]} { fail "$record lists no chain" }
  return $chains
}

lassign $argv level netlist record output block_netlist block_record
if {[llength $argv] ni {4 6}} {
  fail "usage: scan_shift_setup.tcl LEVEL NETLIST RECORD OUTPUT \[BLOCK_NETLIST BLOCK_RECORD\]"
}
foreach file [list $netlist $block_netlist $block_record] {
  if {$file ne "" && ![file isfile $file]} { fail "no file $file" }
}

set ports [module_ports $netlist $level]
set widths {}
foreach port $ports {
  lassign $port direction range name
  set width 1
  if {[regexp {(\d+)\s*:\s*(\d+)} $range -> msb lsb]} { set width [expr {abs($msb - $lsb) + 1}] }
  dict set widths $name $width
}
foreach name {scan_in scan_out scan_en test_mode} {
  if {![dict exists $widths $name]} { fail "$level has no port $name" }
}
set scan_ports [dict get $widths scan_in]
if {[dict get $widths scan_out] != $scan_ports} { fail "scan_in and scan_out of $level differ in width" }

# expected chains: the level's own record, then the block's chains, which
# take the low scan ports, 16 for each instance in the order of its name
# (u_slice0 on scan_in[15:0], as in the RTL of the top)
set expected {}
if {$record ne "none"} {
  if {![file isfile $record]} { fail "no file $record" }
  set expected [read_record $record]
}
if {$block_netlist ne ""} {
  set block [first_module $block_netlist]
  set block_chains [read_record $block_record]
  set stream [open $netlist]
  set instances {}
  while {[gets $stream line] >= 0} {
    if {[regexp "^\\s*$block\\s+(\\S+)\\s*\\(" $line -> instance]} { lappend instances $instance }
  }
  close $stream
  if {![llength $instances]} { fail "$netlist has no instance of $block" }
  set count [dict size $block_chains]
  set ordinal 0
  foreach instance [lsort -dictionary $instances] {
    dict for {chain entry} $block_chains {
      set index [expr {$ordinal * $count + $chain}]
      if {[dict exists $expected $index]} { fail "scan port $index is in both records" }
      dict set expected $index $entry
    }
    incr ordinal
  }
}

# every port pair is shifted; a pair that no record names fails
if {![dict size $expected]} { fail "no record names a chain of $level" }
set first_clock [lindex [dict get $expected [lindex [dict keys $expected] 0]] 1]
set chain_ports {}
set lengths {}
set clock_of {}
set clocks {}
set longest 0
for {set index 0} {$index < $scan_ports} {incr index} {
  if {[dict exists $expected $index]} {
    lassign [dict get $expected $index] length clock
  } else {
    lassign {-1 {}} length clock
  }
  if {$clock eq ""} { set clock $first_clock }
  if {![dict exists $widths $clock]} { fail "chain $index is clocked by $clock, which is no port of $level" }
  if {$clock ni $clocks} { lappend clocks $clock }
  lappend chain_ports $index
  lappend lengths $length
  lappend clock_of [lsearch $clocks $clock]
  set longest [expr {max($longest, $length)}]
}
foreach index [dict keys $expected] {
  if {$index >= $scan_ports} { fail "a record names chain $index, beyond the $scan_ports scan ports of $level" }
}
set cycles [expr {max($longest, $chain_limit) + $margin + $window}]

# include file for the testbench
set stream [open $output w]
puts $stream "localparam int CHAINS = [llength $chain_ports];"
puts $stream "localparam int CLOCKS = [llength $clocks];"
puts $stream "localparam int CYCLES = $cycles;"
puts $stream "localparam int WINDOW = $window;"
puts $stream "localparam int LIMIT = $chain_limit;"
puts $stream "localparam int CHAIN_PORT \[CHAINS\] = '{[join $chain_ports {, }]};"
puts $stream "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $stream "localparam int CHAIN_CLOCK \[CHAINS\] = '{[join $clock_of {, }]};"
puts $stream "localparam string CLOCK_NAME \[CLOCKS\] = '{[join [lmap clock $clocks { format {"%s"} $clock }] {, }]};"
puts $stream ""
foreach port $ports {
  lassign $port direction range name
  puts $stream "logic $range $name;"
}
puts $stream ""
puts $stream "task automatic set_clock(int clock, logic value);"
puts $stream "  case (clock)"
foreach clock $clocks {
  puts $stream "    [lsearch $clocks $clock]: $clock = value;"
}
puts $stream "  endcase"
puts $stream "endtask"
puts $stream ""

# Resets are held off and every other input at 0, so only the scan path and
# the clocks move.
puts $stream "task automatic hold_inputs();"
foreach port $ports {
  lassign $port direction range name
  if {$direction ne "input"} continue
  if {$name in {scan_en test_mode}} {
    set value "'1"
  } elseif {[regexp {^rst.*_n$} $name]} {
    set value "'1"
  } else {
    set value "'0"
  }
  puts $stream "  $name = $value;"
}
puts $stream "endtask"
close $stream

puts "scan_shift_setup: $level, [llength $chain_ports] scan port pairs, [dict size $expected] recorded chains, clocks [join $clocks {, }], $cycles shift cycles"

# Scan chains stitched by location after global placement. Each clock domain
# gets its share of the free scan_in/scan_out port pairs, a chain holds at
# most 1,000 flops, and scan_en gets a placed buffer tree.

namespace eval scan {
  variable chain_limit 1000
  variable band 1.08
  variable buffer BUFx4_ASAP7_75t_R
  variable fanout 24
}

proc scan::um {value} { ord::dbu_to_microns $value }

proc scan::center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

proc scan::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Clock domain of a flop: the port at the root of its clock, with the edge
# after inverters. Clock gates and buffers are passed through.
proc scan::domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted [string match SDFL* [[$flop getMaster] getName]]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set source [scan::driver $net]
    if {$source eq "NULL"} break
    if {[string match *dbBTerm* $source]} {
      return "[$source getName] [expr {$inverted ? {fall} : {rise}}]"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set net [$input getNet]
  }
  return "unknown"
}

# A synchronizer's first stage is fed from an input port through buffers and
# inverters only, or from a flop of another domain through any gates.
proc scan::first_stage {flop domains} {
  set own [dict get $domains $flop]
  set queue [list [list [[$flop findITerm D] getNet] 0 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth repeaters
    if {$net eq "NULL" || $depth >= 8} continue
    set source [scan::driver $net]
    if {$source eq "NULL"} continue
    if {[string match *dbBTerm* $source]} {
      if {$repeaters} { return 1 }
      continue
    }
    set inst [$source getInst]
    if {[dict exists $domains $inst]} {
      if {[dict get $domains $inst] ne $own} { return 1 }
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set through [expr {$repeaters && [regexp {^(BUF|INV|HB)} [$master getName]]}]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [list [$input getNet] [expr {$depth + 1}] $through]
      }
    }
  }
  return 0
}

# Nets kept from the repairs take the scan wiring too, so they are released
# for the connection alone.
proc scan::connect {term net} {
  set kept [$net isDoNotTouch]
  if {$kept} { $net setDoNotTouch 0 }
  $term connect $net
  if {$kept} { $net setDoNotTouch 1 }
}

# A chain's last flop drives scan_out, so it must not be a synchronizer's
# first stage, nor drive a net that the repairs may not buffer.
proc scan::may_end {flop domains} {
  set out [scan::output $flop]
  if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] isDoNotTouch]} { return 0 }
  expr {![scan::first_stage $flop $domains]}
}

# A scan port pair is free while its scan_in feeds nothing and its scan_out
# is open or held constant. At a top the pairs that pass to the partitions
# are in use.
proc scan::free_pair {scan_in scan_out} {
  if {$scan_out eq "NULL"} { return 0 }
  set net [$scan_in getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} { return 0 }
  set net [$scan_out getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set source [scan::driver $net]
    if {$source eq "NULL"} { return 1 }
    if {[string match *dbBTerm* $source]} { return 0 }
    set master [[$source getInst] getMaster]
    if {[string match TIE* [$master getName]]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
    set net [[[$source getInst] findITerm A] getNet]
  }
  expr {$net eq "NULL"}
}

# The constant that held a scan_out goes once nothing else reads it.
proc scan::drop_unread {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Flops of one chain, north to south in the west half and back up in the
# east half, in serpentine bands, so that both ends lie by the north edge.
proc scan::order {flops band} {
  set places {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend places [list $flop [scan::um $x] [scan::um $y]]
  }
  set places [lsort -real -index 1 $places]
  set half [expr {[llength $places] / 2}]
  set west [lrange $places 0 [expr {$half - 1}]]
  set east [lrange $places $half end]

  set chain {}
  foreach side {west east} direction {-decreasing -increasing} {
    set bands {}
    foreach place [set $side] {
      dict lappend bands [expr {int(floor([lindex $place 2] / $band))}] $place
    }
    set flip 0
    foreach key [lsort -integer $direction [dict keys $bands]] {
      set row [lsort -real [expr {$flip ? "-decreasing" : "-increasing"}] -index 1 [dict get $bands $key]]
      foreach place $row { lappend chain [lindex $place 0] }
      set flip [expr {!$flip}]
    }
  }
  return $chain
}

# Buffer tree for one net, by recursive halving of its loads' places.
proc scan::groups {loads fanout} {
  if {[llength $loads] <= $fanout} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [scan::groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [scan::groups [lrange $sorted $half end] $fanout]
}

proc scan::buffer_tree {net master fanout prefix} {
  set block [ord::get_db_block]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[scan::center $iterm]]
      }
    }
    if {[llength $loads] <= $fanout} break
    set index 0
    foreach group [scan::groups $loads $fanout] {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block ${name}_net]
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set homes {}
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $leaf
        dict set homes [[$iterm getInst] getGroup] 1
      }

      # A buffer whose loads all lie in one region joins it, since the
      # legalizer would else move it out, as far as a channel's length.
      set home [dict keys $homes]
      if {[llength $home] == 1 && $home ne "NULL"} { $home addInst $buffer }

      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      incr index
    }
    utl::info FLW 911 "scan_stitch: level $level of the [$net getName] tree has $index buffers"
    incr level
  }
}

# Sinks of a net behind the buffers and inverters that placement put on it.
# Each sink comes with the number of inverters on its way.
proc scan::sinks {net inversions repeaters_name} {
  upvar $repeaters_name repeaters
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend repeaters $inst
      set next [[scan::output $inst] getNet]
      if {$next ne "NULL"} {
        set parity [expr {$inversions + [string match INV* $master]}]
        set found [concat $found [scan::sinks $next $parity repeaters]]
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  return $found
}

proc scan::port_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # free port pairs
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      if {[scan::free_pair $bterm $scan_out]} {
        dict set ports $index [list $bterm $scan_out]
      }
    }
  }
  set indexes [lsort -integer [dict keys $ports]]
  if {![llength $indexes]} { utl::error FLW 912 "scan_stitch: no free scan_in ports" }
  utl::info FLW 918 "scan_stitch: [llength $indexes] free scan port pairs, from scan_in\[[lindex $indexes 0]\]"

  # flops by domain
  set domains {}
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set domain [scan::domain $inst]
    dict set domains $inst $domain
    dict lappend members $domain $inst
  }
  set total [dict size $domains]
  if {[dict exists $members unknown]} {
    utl::error FLW 913 "scan_stitch: [llength [dict get $members unknown]] flops have no clock port"
  }

  # chains for each domain, in proportion to its flops
  set free [llength $indexes]
  set shares {}
  foreach domain [dict keys $members] {
    set count [llength [dict get $members $domain]]
    dict set shares $domain [expr {max(1, int(ceil(double($count) / $scan::chain_limit)))}]
    incr free -[dict get $shares $domain]
  }
  if {$free < 0} { utl::error FLW 914 "scan_stitch: $total flops need more than [llength $indexes] chains" }
  while {$free > 0} {
    set longest [lindex [lsort -real -decreasing -index 1 [lmap {domain chains} $shares {
      list $domain [expr {double([llength [dict get $members $domain]]) / $chains}]
    }]] 0 0]
    dict incr shares $longest
    incr free -1
  }

  # order and stitch
  set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $report "chain\tposition\tinstance\tdomain"
  set next 0
  foreach domain [dict keys $members] {
    set flops {}
    foreach flop [dict get $members $domain] {
      lassign [$flop getLocation] x y
      lappend flops [list $flop $x]
    }
    set flops [lmap entry [lsort -integer -index 1 $flops] { lindex $entry 0 }]
    set chains [dict get $shares $domain]
    set size [expr {int(ceil(double([llength $flops]) / $chains))}]

    for {set part 0} {$part < $chains} {incr part} {
      set index [lindex $indexes $next]
      incr next
      lassign [dict get $ports $index] scan_in scan_out
      set chain [scan::order [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] $scan::band]

      for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
        if {[scan::may_end [lindex $chain $last] $domains]} break
      }
      if {$last < [llength $chain] - 1} {
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
      }

      set net [scan::port_net $block $scan_in]
      set position 0
      foreach flop $chain {
        scan::connect [$flop findITerm SI] $net
        set out [scan::output $flop]
        set net [$out getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan"]
          $out connect $net
        }
        puts $report "$index\t$position\t[$flop getName]\t$domain"
        incr position
      }

      # scan_out leaves its constant for the chain's last flop
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        $scan_out disconnect
        scan::drop_unread $old
      }
      $scan_out connect $net
      utl::info FLW 915 "scan_stitch: chain $index ($domain) holds [llength $chain] flops"
    }
  }
  close $report

  # scan_en tree
  # Timing-driven placement buffers scan_en already, for its path at the core
  # clock in mode func. A tree is built here only where it has not.
  set enable [[$block findBTerm scan_en] getNet]
  set port_buffer [[lindex [$enable getITerms] 0] getInst]
  if {[llength [$enable getITerms]] == 1 && [string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable [[scan::output $port_buffer] getNet]
  }
  set repeaters {}
  set enables 0
  foreach sink [scan::sinks $enable 0 repeaters] {
    lassign $sink iterm inversions
    if {$inversions % 2 == 0 && [[$iterm getMTerm] getName] eq "SE"} { incr enables }
  }
  utl::info FLW 917 "scan_stitch: scan_en reaches $enables enable pins through [llength $repeaters] repeaters"
  scan::buffer_tree $enable [$db findMaster $scan::buffer] $scan::fanout scan_en_tree

  # The tree's cells are made here, so their supply pins are joined here.
  global_connect
}

scan_stitch

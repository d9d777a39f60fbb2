# Floorplan and scan targets of a placed level, against its flow settings
# Environment: CHECK_LEVEL (slice or top), CHECK_DB (placed database),
# CHECK_START_DEF (floorplan DEF), CHECK_ROOT (repository root).

namespace eval check {
  # targets
  variable utilization 57.0
  variable utilization_band {55.0 59.0}
  variable channel_most 12.0
  variable chain_most 1000
  variable slvt_most 25.0
  variable top_layer {slice M5 top M7}

  variable passed 0
  variable failed 0
}

proc check::result {ok item figure} {
  if {$ok} {
    incr check::passed
    puts [format "PASS  %-13s %s" $item $figure]
  } else {
    incr check::failed
    puts [format "FAIL  %-13s %s" $item $figure]
  }
}

proc check::um {value} { ord::dbu_to_microns $value }

# export NAME = VALUE lines of a flow settings file
proc check::settings {file root} {
  set settings [dict create DESIGN_HOME $root]
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
  return $settings
}

# A setting with each $(NAME) in it replaced by that setting
proc check::setting {settings name} {
  if {![dict exists $settings $name]} { error "the flow settings have no $name" }
  set value [dict get $settings $name]
  for {set depth 0} {[regexp {\$\((\w+)\)} $value -> reference]} {incr depth} {
    if {$depth > 16} { error "the flow setting $name does not resolve" }
    if {![dict exists $settings $reference]} { error "the flow setting $name uses \$($reference), which the settings lack" }
    set value [string map [list "\$($reference)" [dict get $settings $reference]] $value]
  }
  return $value
}

# value of a 'set NAME VALUE' or 'variable NAME VALUE' line in a script
proc check::script_value {file name} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^\\s*(?:set|variable)\\s+$name\\s+(\\S+)\\s*$" $text -> value]} {
    error "$file sets no $name"
  }
  return $value
}

proc check::physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc check::overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc check::box {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Edge of a port: the die edge that its pin shapes touch
proc check::edge {bterm die} {
  lassign $die x0 y0 x1 y1
  lassign [check::box [$bterm getBBox]] px0 py0 px1 py1
  if {$py0 == $y0} { return south }
  if {$py1 == $y1} { return north }
  if {$px0 == $x0} { return west }
  if {$px1 == $x1} { return east }
  return inside
}

# Clock of a flop: the port at the root of its clock net, with the edge.
# Buffers, inverters and clock gates are passed through.
proc check::clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted [regexp {^SDFL} [[$flop getMaster] getName]]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName] [expr {$inverted ? {fall} : {rise}}]"
      }
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "NULL"} break
    set master [[$source getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input [$source findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$source findITerm A]
      if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    } else {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# Scan inputs and the scan_out port reached from a net, through buffers and
# inverters
proc check::scan_loads {net} {
  set inputs {}
  set outputs {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend outputs [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  list $inputs $outputs
}

# Whether a net reaches a macro pin, through buffers and inverters
proc check::reaches_block {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { return 1 }
      if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return 0
}

proc check::run {} {
  set level $::env(CHECK_LEVEL)
  set root $::env(CHECK_ROOT)
  if {$level ni {slice top}} { error "CHECK_LEVEL is '$level', not slice or top" }
  set flow $root/flow/$level
  set settings [check::settings $flow/config.mk $root]

  foreach file [list $::env(CHECK_DB) $::env(CHECK_START_DEF)] {
    if {![file isfile $file]} { error "no file $file" }
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tech [$db getTech]
  set die [check::box [$block getDieArea]]
  set core [check::box [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  puts "check_floorplan: [$block getName], [file tail $::env(CHECK_DB)], die [check::um [expr {$die_x1 - $die_x0}]] x [check::um [expr {$die_y1 - $die_y0}]] um"

  # instances by kind
  set macros {}
  set cells {}
  set taps {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[check::um [$master getWidth]] * [check::um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
      if {[$master getName] ne "cavy_slice"} { set macro_area [expr {$macro_area + $area}] }
    } elseif {[check::physical $master]} {
      lappend taps $inst
    } else {
      lappend cells $inst
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set slices [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [lmap inst $macros { if {[[$inst getMaster] getName] eq "cavy_slice"} { set inst } else continue }]]
  set slice_area 0.0
  foreach slice $slices {
    set box [$slice getBBox]
    set slice_area [expr {$slice_area + [check::um [$box getDX]] * [check::um [$box getDY]]}]
  }

  # utilization: cells of the floorplan DEF over the placed outline
  # Slice: cells and macros over the core. Top: own cells and SRAMs over the
  # die less the slice outlines. Taps and fill are left out of both.
  if {$level eq "slice"} {
    set room [expr {[check::um [expr {[lindex $core 2] - [lindex $core 0]}]] * \
      [check::um [expr {[lindex $core 3] - [lindex $core 1]}]]}]
    set planned [expr {100 * [check::script_value $flow/outline.tcl utilization]}]
  } else {
    set room [expr {[check::um [expr {$die_x1 - $die_x0}]] * [check::um [expr {$die_y1 - $die_y0}]] - $slice_area}]
    set planned [expr {100 * [check::script_value $flow/plan.tcl utilization]}]
  }
  set start_area 0.0
  set start_cells 0
  set stream [open $::env(CHECK_START_DEF)]
  set in_components 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS\s+\d+} $line]} { set in_components 1; continue }
    if {!$in_components} continue
    if {[regexp {^END COMPONENTS} $line]} break
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "the floorplan DEF names $master_name, which the database lacks" }
    if {[$master getName] eq "cavy_slice" || [check::physical $master]} continue
    set start_area [expr {$start_area + [check::um [$master getWidth]] * [check::um [$master getHeight]]}]
    incr start_cells
  }
  close $stream
  if {!$in_components || !$start_cells} { error "no components read from $::env(CHECK_START_DEF)" }
  set start [expr {100 * $start_area / $room}]
  set placed [expr {100 * ($cell_area + $macro_area) / $room}]
  lassign $check::utilization_band low high
  check::result [expr {$start >= $low && $start <= $high && abs($planned - $check::utilization) < 1e-6}] utilization \
    [format "start %.1f%% (%d cells and macros), accepted %.0f-%.0f%%; outline setting %.0f%%; placed %.1f%%" \
      $start $start_cells $low $high $planned $placed]

  # halos: a soft blockage around each macro as MACRO_PLACE_HALO sets it, and
  # no cell nearer a macro than the rows' cut (the taps' halo). A soft halo
  # wider than the cut only thins out global placement, so the cells that
  # detailed placement puts inside it are counted, not refused.
  lassign [check::setting $settings MACRO_PLACE_HALO] halo_x halo_y
  set row_halo [check::script_value [check::setting $settings TAPCELL_TCL] row_halo]
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" && [$blockage isSoft]} {
      dict set blockages [[$blockage getInstance] getName] [check::box [$blockage getBBox]]
    }
  }
  set wrong {}
  set rings {}
  foreach macro $macros {
    lassign [check::box [$macro getBBox]] x0 y0 x1 y1
    set ring [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    if {![dict exists $blockages [$macro getName]] || [dict get $blockages [$macro getName]] ne $ring} {
      lappend wrong [$macro getName]
    }
    lappend rings $ring
  }
  set inside 0
  set nearest Inf
  foreach {group tap} [list $cells 0 $taps 1] {
    foreach inst $group {
      if {![$inst isPlaced]} continue
      set box [check::box [$inst getBBox]]
      foreach ring $rings macro $macros {
        if {![check::overlap $box $ring]} continue
        lassign [check::box [$macro getBBox]] x0 y0 x1 y1
        set gap [expr {max($x0 - [lindex $box 2], [lindex $box 0] - $x1, $y0 - [lindex $box 3], [lindex $box 1] - $y1)}]
        set nearest [expr {min($nearest, [check::um $gap])}]
        if {!$tap} { incr inside }
      }
    }
  }
  check::result [expr {![llength $wrong] && $nearest >= $row_halo - 1e-6}] halos \
    [format "%d of %d macros with a %.2f x %.2f um soft halo, %d cells inside it; nearest cell %s, rows cut back %.2f um" \
      [expr {[llength $macros] - [llength $wrong]}] [llength $macros] [check::um $halo_x] [check::um $halo_y] \
      $inside [expr {$nearest eq "Inf" ? "outside the halo" : $nearest < 0 ? "on a macro" : [format "%.2f um" $nearest]}] $row_halo]

  # pins
  set table [open $root/constraints/alu_edge_pins.tsv]
  set alu {}
  while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match order* $line] || $line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 10} { error "alu_edge_pins.tsv: unread line '$line'" }
    lassign $fields order top_port top_bit slice port bit lane lane_in_slice layer offset
    if {$level eq "slice"} {
      if {$slice != 0} continue
      set name [expr {$port in {alu_op_valid alu_res_valid} ? $port : "$port\[$bit\]"}]
      set x [expr {$lane_in_slice * [check::um [expr {$die_x1 - $die_x0}]] / 4 + $offset}]
    } else {
      set name "$top_port\[$top_bit\]"
      set x {}
    }
    lappend alu [list $order $name $x]
  }
  close $table
  set misplaced {}
  set out_of_order 0
  set drift 0.0
  set last -Inf
  foreach entry [lsort -integer -index 0 $alu] {
    lassign $entry order name planned_x
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    if {[check::edge $bterm $die] ne "south"} { lappend misplaced $name; continue }
    set box [$bterm getBBox]
    set x [check::um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x <= $last} { incr out_of_order }
    set last $x
    if {$planned_x ne ""} { set drift [expr {max($drift, abs($x - $planned_x))}] }
  }
  check::result [expr {![llength $misplaced] && !$out_of_order && $drift < 0.005}] "pins south" \
    [format "%d ALU-edge pins, %d off the south edge, %d out of the table's order, largest shift %.3f um" \
      [llength $alu] [llength $misplaced] $out_of_order $drift]

  if {$level eq "slice"} {
    set sides {{^(cmd_word|wr_|gm_req_|exp_rd_data|clk_core|rst_core_n|test_mode|scan_)} north}
  } else {
    set sides {
      {^(disp_|reg_|clk_|rst_|test_mode$|scan_|l2_in\[)} west
      {^(tex_|exp_)} north
      {^l2_out\[} east
    }
  }
  set counts {}
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match alu_* $name] || [$bterm getSigType] in {POWER GROUND}} continue
    set side unplanned
    foreach {pattern planned_side} $sides {
      if {[regexp $pattern $name]} { set side $planned_side; break }
    }
    set edge [check::edge $bterm $die]
    if {$edge ne $side} {
      lappend wrong "$name on $edge, planned $side"
    } else {
      dict incr counts $side
    }
  }
  set figure [join [lmap {side count} $counts { format "%d %s" $count $side }] ", "]
  if {[llength $wrong]} { append figure "; [llength $wrong] elsewhere, such as [lindex $wrong 0]" }
  check::result [expr {![llength $wrong]}] "pins other" $figure

  # macro orientations
  set wrong {}
  foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    if {$level eq "slice"} {
      if {![regexp {u_bank\d_lanes(01|23)} $name -> lanes]} { lappend wrong "$name unplanned"; continue }
      set planned [expr {$lanes eq "01" ? "MY" : "R0"}]
    } elseif {[[$macro getMaster] getName] eq "cavy_slice"} {
      set planned R0
    } else {
      if {![regexp {u_bank(\d+)\.} $name -> bank]} { lappend wrong "$name unplanned"; continue }
      set planned [expr {$bank % 2 ? "R0" : "MY"}]
      if {$bank % 2 == 0} {
        set partner [$block findInst [string map [list "u_bank$bank." "u_bank[expr {$bank + 1}]."] $name]]
        if {$partner eq "NULL" || [[$macro getBBox] xMax] > [[$partner getBBox] xMin]} {
          lappend wrong "$name not west of its pair"
        }
      }
    }
    if {$orient ne $planned} { lappend wrong "$name $orient, planned $planned" }
  }
  set planned_count [expr {$level eq "slice" ? 8 : 20}]
  set figure [format "%d macros (%d planned), %d wrong" [llength $macros] $planned_count [llength $wrong]]
  if {[llength $wrong]} { append figure ", such as [lindex $wrong 0]" }
  check::result [expr {[llength $macros] == $planned_count && ![llength $wrong]}] orientation $figure

  # channels between slices
  if {$level eq "top"} {
    set widths {}
    foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
      lappend widths [check::um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
    set setting [check::script_value $flow/plan.tcl channel_most]
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    check::result [expr {[llength $slices] == 4 && $narrowest > 0 && $widest <= $check::channel_most && $setting <= $check::channel_most}] \
      channels [format "%s um between %d slices, at most %.0f; plan setting %s um" \
        [join [lmap width $widths { format %.3f $width }] ", "] [llength $slices] $check::channel_most $setting]
  }

  # scan chains
  set chain_setting [check::script_value $root/flow/common/scan_stitch.tcl chain_limit]
  set flops {}
  set stitched 0
  foreach inst $cells {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    dict set flops $inst [check::clock_domain $inst]
    if {[$si getNet] ne "NULL"} { incr stitched }
  }
  set domains {}
  dict for {flop domain} $flops { dict incr domains $domain }
  if {![dict size $flops]} {
    check::result 0 scan "no scan flops"
  } elseif {[dict exists $domains unknown]} {
    check::result 0 scan "[dict get $domains unknown] scan flops with no clock port"
  } elseif {$stitched == 0} {
    # planned chains: the scan port pairs that no slice takes, shared out by
    # domain as the stitcher does
    set free 0
    foreach bterm [$block getBTerms] {
      if {![string match scan_in* [$bterm getName]]} continue
      if {[$bterm getNet] eq "NULL" || ![check::reaches_block [$bterm getNet]]} { incr free }
    }
    set needed 0
    set longest 0
    set parts {}
    dict for {domain count} $domains {
      set chains [expr {int(ceil(double($count) / $check::chain_most))}]
      incr needed $chains
      set longest [expr {max($longest, int(ceil(double($count) / $chains)))}]
      lappend parts "$domain $count in $chains"
    }
    check::result [expr {$needed <= $free && $chain_setting <= $check::chain_most}] scan \
      [format "not stitched; planned %d chains for %d flops on %d free port pairs, longest %d, at most %d (%s); stitcher limit %s" \
        $needed [dict size $flops] $free $longest $check::chain_most [join $parts ", "] $chain_setting]
  } else {
    set on_chain {}
    set faults {}
    set longest 0
    set mixed 0
    set chains 0
    foreach bterm [$block getBTerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} continue
      set net [$bterm getNet]
      # a slice's chain is its own level's
      if {[check::reaches_block $net]} continue
      set length 0
      set chain_domains {}
      while {1} {
        lassign [check::scan_loads $net] inputs outputs
        if {[llength $inputs] > 1} { lappend faults "chain $index forks"; break }
        if {![llength $inputs]} {
          if {$outputs ne [list "scan_out\[$index\]"]} { lappend faults "chain $index ends on '$outputs'" }
          break
        }
        set flop [lindex $inputs 0]
        if {[dict exists $on_chain $flop]} { lappend faults "chain $index meets [$flop getName] again"; break }
        dict set on_chain $flop $index
        dict set chain_domains [dict get $flops $flop] 1
        incr length
        set net NULL
        foreach iterm [$flop getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} { lappend faults "chain $index stops at [$flop getName]"; break }
      }
      if {$length} { incr chains }
      set longest [expr {max($longest, $length)}]
      if {[dict size $chain_domains] > 1} { incr mixed }
    }
    set missing [expr {[dict size $flops] - [dict size $on_chain]}]
    set figure [format "%d chains, longest %d of at most %d, %d with several clocks, %d of %d flops on no chain; stitcher limit %s" \
      $chains $longest $check::chain_most $mixed $missing [dict size $flops] $chain_setting]
    if {[llength $faults]} { append figure "; [llength $faults] faults, such as [lindex $faults 0]" }
    check::result [expr {$longest <= $check::chain_most && !$mixed && !$missing && ![llength $faults] \
      && $chain_setting <= $check::chain_most}] scan $figure
  }

  # routing layers of the flow settings
  set lowest [check::setting $settings MIN_ROUTING_LAYER]
  set highest [check::setting $settings MAX_ROUTING_LAYER]
  set clock_lowest [check::setting $settings MIN_CLK_ROUTING_LAYER]
  set planned [dict get $check::top_layer $level]
  foreach layer [list $lowest $highest $clock_lowest $planned] {
    if {[$tech findLayer $layer] eq "NULL"} { error "no routing layer $layer" }
  }
  set level_of [lmap layer [list $lowest $highest $clock_lowest] { [$tech findLayer $layer] getRoutingLevel }]
  lassign $level_of low high clock_low
  check::result [expr {$highest eq $planned && $low >= 1 && $low <= $clock_low && $clock_low <= $high}] routing \
    "signal $lowest-$highest, clock from $clock_lowest; planned M1-$planned"

  # threshold voltage
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
  check::result [expr {$share <= $check::slvt_most}] slvt \
    [format "%.1f%% of %d cells, at most %.0f%%" $share [llength $cells] $check::slvt_most]
}

if {[catch check::run message]} {
  puts "FAIL  read          $message"
  puts "check_floorplan: $check::passed passed, [expr {$check::failed + 1}] failed"
  exit 2
}
puts "check_floorplan: $check::passed passed, $check::failed failed"
exit [expr {$check::failed ? 1 : 0}]

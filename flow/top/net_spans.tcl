# Wire of each RTL signal group: net spans, route guides and strip crossings
# Gates and buffers have no names of their own, so each one takes the group
# of the nearest register that drives it and of the nearest register that it
# feeds.

read_db $::env(SPAN_ODB)
set block [ord::get_db_block]
set out $::env(SPAN_OUT)
file mkdir $out

# groups by RTL name
set rules {
  {^u_group_memory\.u_lane_request}          gm_first_request
  {^u_group_memory\.(second_|u_second_gate)} gm_second_request
  {^u_group_memory\.u_grant\.}               gm_grant
  {^u_group_memory\.u_banks\.u_bank}         gm_sram
  {^u_group_memory\.u_banks\.}               gm_store_data
  {^u_group_memory\.u_return\.g_lane}        gm_return_data
  {^u_group_memory\.u_return\.}              gm_return_control
  {^u_group_memory\.u_window}                gm_window
  {^u_group_memory\.}                        gm_other
  {^u_sequencer\.u_export\.}                 export
  {^u_sequencer\.u_texture\.}                texture
  {^u_sequencer\.u_write_merge\.}            write_merge
  {^u_sequencer\.(g_alu_queue|u_\w+_queue)}  queues
  {^u_sequencer\.u_scoreboard\.}             scoreboard
  {^u_sequencer\.}                           sequencer
  {^(u_l2_stage|l2_repeater)}                l2
  {^u_reg_port|^u_core_regs}                 register_port
  {reset}                                    reset
}

proc group_of_name {name rules} {
  foreach {pattern group} $rules {
    if {[regexp $pattern $name]} { return $group }
  }
  return other_registers
}

proc is_seed {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

# slices and ports are named by their bus
proc bus_of {name} {
  regsub {\\?\[.*$} $name {} bus
  return $bus
}

proc seed_group {iterm rules} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "cavy_slice"} {
    return slice:[bus_of [[$iterm getMTerm] getName]]
  }
  group_of_name [$inst getName] $rules
}

proc port_group {bterm} {
  set bus [bus_of [$bterm getName]]
  if {[regexp {^(scan_in|scan_out)$} $bus]} { return port:scan }
  return port:$bus
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}}
}

# forward: the group of the nearest driving register
set forward [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![signal_net [$bterm getNet]]} continue
  lappend frontier [$bterm getNet] [port_group $bterm]
}
foreach inst [$block getInsts] {
  if {![is_seed $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [signal_net [$iterm getNet]]} {
      lappend frontier [$iterm getNet] [seed_group $iterm $rules]
    }
  }
}
while {[llength $frontier]} {
  set next {}
  foreach {net group} $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_seed $inst] || [dict exists $forward $inst]} continue
      dict set forward $inst $group
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [signal_net [$output getNet]]} { lappend next [$output getNet] $group }
      }
    }
  }
  set frontier $next
}

# backward: the group of the nearest register fed, scan and clock pins left out
set backward [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![signal_net [$bterm getNet]]} continue
  lappend frontier [$bterm getNet] [port_group $bterm]
}
foreach inst [$block getInsts] {
  if {![is_seed $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![signal_net [$iterm getNet]]} continue
    if {[[$iterm getMTerm] getName] in {SI SE CLK clk}} continue
    lappend frontier [$iterm getNet] [seed_group $iterm $rules]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach {net group} $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_seed $inst] || [dict exists $backward $inst]} continue
      dict set backward $inst $group
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [signal_net [$input getNet]]} { lappend next [$input getNet] $group }
      }
    }
  }
  set frontier $next
}

# strip and cuts
set die [$block getDieArea]
set foot 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cavy_slice"} { set foot [expr {max($foot, [[$inst getBBox] yMax])}] }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set cuts {}
for {set x 140} {$x <= 520} {incr x 20} { lappend cuts [ord::microns_to_dbu $x] }

set layers {M2 M3 M4 M5 M6 M7}

set nets [open $out/net_spans.csv w]
puts $nets "net,kind,driver_group,load_group,loads,x0,y0,x1,y1,[join $layers ,]"
set totals [dict create]
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ni {SIGNAL CLOCK}} continue
  set driver_group ""
  set load_groups [dict create]
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver_group [expr {[is_seed $inst] ? [seed_group $iterm $::rules] : \
        ([dict exists $forward $inst] ? [dict get $forward $inst] : "constant")}]
    } elseif {[$iterm isInputSignal]} {
      incr loads
      set pin [[$iterm getMTerm] getName]
      if {[is_seed $inst]} {
        set group [expr {$pin in {SI} ? "scan_chain" : ($pin in {SE} ? "scan_enable" : \
          ($pin in {CLK clk} ? "clock" : [seed_group $iterm $::rules]))}]
      } else {
        set group [expr {[dict exists $backward $inst] ? [dict get $backward $inst] : "unloaded"}]
      }
      dict incr load_groups $group
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_group [port_group $bterm]
    } else {
      incr loads
      dict incr load_groups [port_group $bterm]
    }
  }
  set load_group ""
  set most 0
  dict for {group count} $load_groups {
    if {$count > $most} { set load_group $group ; set most $count }
  }
  if {$kind eq "CLOCK"} { set driver_group clock ; set load_group clock }
  if {$load_group eq "scan_enable" || $driver_group eq "port:scan_en"} {
    set driver_group scan_enable ; set load_group scan_enable
  }

  set box [$net getTermBBox]
  set x0 [$box xMin] ; set y0 [$box yMin] ; set x1 [$box xMax] ; set y1 [$box yMax]

  # route guides: gcell edges on each layer
  set used [dict create]
  foreach layer $layers { dict set used $layer 0 }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $used $layer]} continue
    set gbox [$guide getBox]
    set length [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL" ? [$gbox dx] : [$gbox dy]}]
    dict incr used $layer $length
  }

  set key "$driver_group -> $load_group"
  set row [list 1 [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
  set in_strip [expr {$y1 > $foot}]
  set crossings 0
  if {$in_strip} {
    foreach cut $cuts { if {$x0 < $cut && $x1 > $cut} { incr crossings } }
  }
  lappend row [expr {$in_strip && $x0 < $middle && $x1 > $middle}] $crossings
  lappend row [expr {$y0 < $foot && $y1 > $foot}]
  foreach layer $layers { lappend row [ord::dbu_to_microns [dict get $used $layer]] }
  if {[dict exists $totals $key]} {
    dict set totals $key [lmap a [dict get $totals $key] b $row { expr {$a + $b} }]
  } else {
    dict set totals $key $row
  }
  puts $nets [join [list [$net getName] $kind $driver_group $load_group $loads \
    {*}[lmap v [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $v }] \
    {*}[lmap layer $layers { ord::dbu_to_microns [dict get $used $layer] }]] ,]
}
close $nets

# The table is sorted by the strip's mean crossing count, which is the
# number of wires that the group puts across a vertical cut of the strip.
set report [open $out/net_spans.txt w]
puts $report [format "%-48s %6s %9s %9s %6s %6s %6s %s" group nets dx_um dy_um middle cuts foot \
  "guides on [join $layers /] (um)"]
set ordered {}
dict for {key row} $totals { lappend ordered [list $key {*}$row] }
foreach entry [lsort -decreasing -real -index 5 $ordered] {
  lassign $entry key count dx dy middle_count crossings foot_count
  set guides [lrange $entry 7 end]
  puts $report [format "%-48s %6d %9.0f %9.0f %6d %6.0f %6d %s" $key $count $dx $dy $middle_count \
    [expr {double($crossings) / [llength $cuts]}] $foot_count [join [lmap g $guides { format %.0f $g }] /]]
}
close $report

# Mux-D scan: every DFFHQN flop becomes the SDFH flop of the same drive and
# flavour, with its SE pin on scan_en. SI stays open until the chains are
# stitched after global placement (flow/common/scan_stitch.tcl).

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    utl::error FLW 901 "scan_swap: the design has no scan_en port"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 902 "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    # The twin has two pins more, so the flop is rebuilt under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setOrigin {*}$origin
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  utl::info FLW 903 "scan_swap: $swapped flops made scan flops"
}

scan_swap

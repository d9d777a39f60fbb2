# Top power grid
# Rails on M1 and M2 along the top's rows, M5 straps in the strip and the
# channels, and M8 and M9 straps over the whole die as the supply pins. Via
# stacks join M8 to the top's M5 straps and to the slices' M5 supply straps.
# The top's M5 straps join the SRAMs' M4 supply pins where they cross them.

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and straps
# The M8 straps alternate VDD and VSS every 20 um, so that each rail lies
# under the chip grid's feed points on their 40 um pitch. M9 carries no
# signal, so its straps come every 4 um, which keeps every feed point on a
# strap of its rail and spreads each feed's current over five straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 18.4 -pitch 40 -offset 9.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8 -offset 9.2

# strip
# Four more M8 straps of each rail cross the strip, so that each rail has a
# strap every 11.44 to 17.12 um there, with a stack on every M5 strap of its
# rail. They are 0.4 um wide, so that each stack takes about 7 M6 tracks and
# 2 M7 tracks. The die's VDD row at 229.2 um is cut over the slices, because
# a 1.6 um strap must keep 1 um from their halo, so the first strap lies
# there instead.
foreach {net offset} {VDD 229.2 VSS 232.08 VDD 240.64 VDD 252.08 VSS 260.64 VSS 272.08 VDD 280.64 VSS 283.52} {
  add_pdn_stripe -grid core -layer M8 -width 0.4 -pitch 40 -offset $offset -number_of_straps 1 -nets $net
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays break the V6 and V8 spacing rules, so every stack
# above M5 gets a cut pitch of 0.114 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Each rail gets seven M8 straps in every 40 um over the slices, one every
# 40/7 um, so that every M5 strap of a slice is fed about every 5.7 um. The
# slice's straps are too thin to carry its current 20 um to the next strap
# of the die grid. The grid over a slice replaces the die's M8 there, so its
# first strap of each rail lies where the die's strap runs, at the die's
# width, and joins M9 as the die's do. The others are 0.4 um wide, so that
# their via stacks take few M6 and M7 tracks.
define_pdn_grid -name slices -macro -cells cavy_slice -halo 1.08 -voltage_domains CORE
add_pdn_stripe -grid slices -layer M8 -width 1.6 -pitch 40 -offset 9.2 -nets VSS
add_pdn_stripe -grid slices -layer M8 -width 1.6 -pitch 40 -offset 29.2 -nets VDD
# A strap repeats only upwards from its offset, so each offset is taken
# modulo 40 um, or the lowest 29 um of a slice would have no VDD strap.
# The channels get the same straps in the core grid, stopped below the
# strip, so that their M5 straps have a stack wherever a slice strap is
# joined across them (flow/top/pdn_bridges.tcl).
set slice_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cavy_slice"} {
    set slice_top [expr {max($slice_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
for {set k 1} {$k < 7} {incr k} {
  set step [expr {round($k * 40.0 / 7 / 0.08) * 0.08}]
  foreach {net first} {VSS 9.2 VDD 29.2} {
    set offset [expr {fmod($first + $step, 40.0)}]
    add_pdn_stripe -grid slices -layer M8 -width 0.4 -pitch 40 -offset $offset -nets $net
    set count [expr {int(($slice_top - 0.2 - $offset) / 40) + 1}]
    add_pdn_stripe -grid core -layer M8 -width 0.4 -pitch 40 -offset $offset -number_of_straps $count -nets $net
  }
}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# group memory SRAMs
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo 1.08 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# notch beside the last SRAM
# The macro placer blocks the rows between the last SRAM's halo and the east
# edge, which the thin north band closes at the top, and files that blockage
# under the SRAM. The rows are free ones like any other, so the blockage goes
# and each SRAM keeps only its halo.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst eq "NULL" || ![$blockage isSoft]} continue
  set halo [$blockage getBBox]
  set box [$inst getBBox]
  if {[$halo xMin] >= [$box xMax] || [$halo xMax] <= [$box xMin]} {
    utl::info FLW 988 "pdn: soft blockage beside [$inst getName] removed"
    odb::dbBlockage_destroy $blockage
  }
}

# Placement guides
# The registers that meet the top's ports at the north edge are kept in a
# band along it, because global placement otherwise draws them to their many
# loads inside the slice and leaves the port paths too long. The placer keeps
# every other cell out of a region, so the band is only as deep as these
# 323 flops need at about 40% density.

set block [ord::get_db_block]
set core [$block getCoreArea]
set band 3.24

# the band between the SRAM columns
set sram_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_width [expr {max($sram_width, [[$inst getMaster] getWidth])}]
  }
}
set margin [ord::microns_to_dbu 3.0]
set north_band [list [expr {[$core xMin] + $sram_width + $margin}] \
  [expr {[$core yMax] - [ord::microns_to_dbu $band]}] \
  [expr {[$core xMax] - $sram_width - $margin}] [$core yMax]]

proc guide_registers {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 951 "place: $count cells of $name kept in their region"
}

# write register and command register
guide_registers $block north_ports $north_band {u_buffer.u_write.* u_command.command*}

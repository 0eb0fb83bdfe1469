# GUIDE MEMBERS
# The detailed placer moves every cell that is not a member out of a region. In run 13 it moved 3,664 cells by
# over 20 um, among them 1,797 buffers of the placement repair, which stood on the loop square's edge 110 to
# 160 um from their drivers and loads (0.9 ns on the worst loop path). Cells that global placement and the
# repair left inside a guide join it, so legalization only moves them locally.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region eq "NULL" } {
    continue
  }
  set boxes [$region getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]
         || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Guide [$group getName]: $joined cells inside joined it"
}

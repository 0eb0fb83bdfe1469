# GUIDES
# The detailed placer keeps every cell that is not a member out of a region. After the tree's repair it moved
# the new buffers of the guided nets out of the loop square, by up to 314 um and with 7% more wire, and the
# worst slack fell from -0.35 to -1.35 ns (run 08). The guides have placed their cells by now and are removed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

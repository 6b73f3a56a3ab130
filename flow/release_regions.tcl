# The lane regions end with global placement. The detailed placer treats a
# region as a fence that no cell from outside may enter, and repair buffers
# join no group, so the regions are removed before the first repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

set block [ord::get_db_block]

# PLACEMENT REGIONS
# The regions only steered the placer toward pins and macros. Later stages add
# hold and repair buffers that belong to no group but can land inside one, so
# the regions go before the final database is written.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 790 "Placement regions removed before the final database."

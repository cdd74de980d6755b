# The areas of the floorplan steer global placement only. The legalizer and
# the tree builder keep every cell outside an area that it does not belong
# to, and the clock and repair buffers belong to none, so with the areas in
# place the leaf buffers of the centre's registers stood 60 to 75 um from
# their registers, on the rows just outside the centre's area, and drove
# them with up to 95 ps of slew. Once the cells have their places, the areas
# are removed, and every later buffer goes next to what it drives.
set block [ord::get_db_block]
set released {}
foreach region [$block getRegions] {
  lappend released "[$region getName] ([llength [$region getRegionInsts]] cells)"
  odb::dbRegion_destroy $region
}
utl::report "areas released after global placement: [join $released {, }]"

# FENCES OFF
# The fences only steer global placement. Buffers that repair adds join no
# fence and would be pushed out of it, so the fences go once the units sit
# where they belong.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  utl::info FLW 955 "Fence [$region getName] removed after global placement"
  odb::dbRegion_destroy $region
}

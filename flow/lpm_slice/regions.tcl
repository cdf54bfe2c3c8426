# Slice placement regions

# Keep the request register at the southeast corner, beside the allocation pins,
# where both ends of the allocation loop leave and enter the slice
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr { round(30.0 * $dbu) }]
set height [expr { round(20.0 * $dbu) }]

set region [odb::dbRegion_create $block request_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { [$core xMax] - $width }] [$core yMin] [$core xMax] [expr { [$core yMin] + $height }]
set group [odb::dbGroup_create $region request_register]

set members 0
foreach inst [$block getInsts] {
  if { [string match {u_issue.bank_req_*} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
if { $members < 15 } {
  utl::error FLW 941 "regions.tcl: found $members request register flops, expected 15"
}
puts "regions.tcl: $members request register flops at the southeast corner"

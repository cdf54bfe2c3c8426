# Slice placement regions

# Keep the request register at the southeast corner, beside the allocation pins,
# where both ends of the allocation loop leave and enter the slice. Other cells
# may share the region.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr { round(24.0 * $dbu) }]
set height [expr { round(16.0 * $dbu) }]

set region [odb::dbRegion_create $block request_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { [$core xMax] - $width }] [$core yMin] [$core xMax] [expr { [$core yMin] + $height }]
set group [odb::dbGroup_create $region request_register]

set members 0
set request 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match {u_issue.bank_req_*} $name] || [string match {u_issue.request_context*} $name] } {
    $group addInst $inst
    incr members
    if { [string match {u_issue.bank_req_*} $name] } { incr request }
  }
}
if { $request < 15 } {
  utl::error FLW 941 "regions.tcl: found $request request register flops, expected 15"
}
puts "regions.tcl: $members request register flops at the southeast corner"

# Spine regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TOP_SPINE) spine_low spine_high
set core [$block getCoreArea]
set width 30.0

# APB side and reset synchronizers at the west end of the spine. The registers that
# carry the core reset onwards, and the whole core side, are left to the placer,
# which puts the allocators and the crossbar at the middle by itself. A fence there
# cost 40 to 70 ps on the allocation loop.
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![[$inst getMaster] isSequential] || ![regexp {^u_update_apb[.]|^u_reset[.]} $name] } {
    continue
  }
  if { ![regexp {^u_reset[.](slice_reset_n|core_local|core_reset_n)} $name] } {
    lappend members $inst
  }
}
if { [llength $members] == 0 } {
  utl::error FLW 9301 "No registers found for the west region."
}

set low [expr { [$core xMin] / double($dbu) }]
set high [expr { $low + $width }]
puts [format "Region west: %d registers, x %.1f to %.1f um" [llength $members] $low $high]
set fence [odb::dbRegion_create $block west]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr { round($low * $dbu) }] [expr { round($spine_low * $dbu) }] \
  [expr { round($high * $dbu) }] [expr { round($spine_high * $dbu) }]
set group [odb::dbGroup_create $fence west]
foreach inst $members {
  $group addInst $inst
}

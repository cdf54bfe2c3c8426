# Spine regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TOP_SPINE) spine_low spine_high
set core [$block getCoreArea]
set fill 0.35
set least_width 30.0

# Registers of each region by instance name: the core side at the middle, the
# APB side and the reset synchronizers at the west end
set patterns {
  middle {^u_alloc_\d+\. ^u_crossbar\. ^u_update_core\. ^u_reset\.(slice_reset_n|core_local|core_reset_n)}
  west   {^u_update_apb\. ^u_reset\.}
}

# Logic cells join the middle region when they feed its registers. The west region
# takes registers only, because its logic also serves the allocators.
proc fan_in_cone { seeds } {
  set cone [dict create]
  set queue $seeds
  while { [llength $queue] } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" } { continue }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } { continue }
        set source [$driver getInst]
        set master [$source getMaster]
        if { [$master isBlock] || [$master isSequential] } { continue }
        if { [dict exists $cone [$source getName]] } { continue }
        dict set cone [$source getName] $source
        lappend queue $source
      }
    }
  }
  return [dict values $cone]
}

set taken [dict create]
foreach region { middle west } {
  set seeds {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || [dict exists $taken [$inst getName]] } { continue }
    foreach pattern [dict get $patterns $region] {
      if { [regexp $pattern [$inst getName]] } {
        lappend seeds $inst
        break
      }
    }
  }
  if { [llength $seeds] == 0 } {
    utl::error FLW 9301 "No registers found for the $region region."
  }
  set cells $seeds
  if { $region eq "middle" } {
    set cells [concat $seeds [fan_in_cone $seeds]]
  }
  set members {}
  foreach inst $cells {
    if { ![dict exists $taken [$inst getName]] } {
      dict set taken [$inst getName] 1
      lappend members $inst
    }
  }

  # Size the region for its cells at the planned fill, over the full spine height
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  }
  set width [expr { max($area / $fill / ($spine_high - $spine_low), $least_width) }]
  if { $region eq "middle" } {
    set middle [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]
    set low [expr { $middle - $width / 2 }]
  } else {
    set low [expr { [$core xMin] / double($dbu) }]
  }
  set high [expr { $low + $width }]
  puts [format "Region %s: %d registers, %d cells, %.0f um2, x %.1f to %.1f um" \
    $region [llength $seeds] [llength $members] $area $low $high]

  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence [expr { round($low * $dbu) }] [expr { round($spine_low * $dbu) }] \
    [expr { round($high * $dbu) }] [expr { round($spine_high * $dbu) }]
  set group [odb::dbGroup_create $fence $region]
  foreach inst $members {
    $group addInst $inst
  }
}

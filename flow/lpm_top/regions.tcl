# Spine regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TOP_SPINE) spine_low spine_high
set core [$block getCoreArea]
set fill 0.35

# Registers whose names match, leaving out those that match the exception
proc registers { pattern { except "^$" } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isSequential] && [regexp $pattern $name] && ![regexp $except $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 9301 "No registers match $pattern."
  }
  return $found
}

proc register_area { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  }
  return $area
}

# Fence the registers in a box given in um
proc fence { name insts low_x low_y high_x high_y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Region %s: %d registers, x %.1f to %.1f, y %.1f to %.1f um" \
    $name [llength $insts] $low_x $high_x $low_y $high_y]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($low_x * $dbu) }] [expr { round($low_y * $dbu) }] \
    [expr { round($high_x * $dbu) }] [expr { round($high_y * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# APB side and reset synchronizers at the west end of the spine
set west [registers {^u_update_apb[.]|^u_reset[.]} {^u_reset[.](slice_reset_n|core_local|core_reset_n)}]
set low [expr { [$core xMin] / double($dbu) }]
fence west $west $low $spine_low [expr { $low + 30.0 }] $spine_high

# Registers that drive all eight slices at the middle of the spine, in a band
# 10 um high. The allocators and the crossbar are left to the placer, which puts
# them at the middle by itself, while a fence around them cost 40 to 70 ps on
# the allocation loop.
set spine [registers {^u_update_core[.](update_wdata|table_we|table_word|drain[$])|^u_reset[.]slice_reset_n}]
set width [expr { [register_area $spine] / $fill / 10.0 }]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]
set middle_y [expr { ($spine_low + $spine_high) / 2.0 }]
fence spine $spine [expr { $middle_x - $width / 2 }] [expr { $middle_y - 5.0 }] \
  [expr { $middle_x + $width / 2 }] [expr { $middle_y + 5.0 }]

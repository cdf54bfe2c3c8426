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

proc cell_area { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  }
  return $area
}

# Logic cells that feed the registers, up to other registers, ports and slices
proc fan_in_cone { seeds } {
  set cone [dict create]
  set queue $seeds
  while { [llength $queue] } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if { ![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] } {
          continue
        }
        if { ![dict exists $cone [$source getName]] } {
          dict set cone [$source getName] $source
          lappend queue $source
        }
      }
    }
  }
  return [dict values $cone]
}

# Fence the cells in a box given in um
proc fence { name insts low_x low_y high_x high_y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Region %s: %d cells, x %.1f to %.1f, y %.1f to %.1f um" \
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

# Allocators with their grant logic, and the registers that drive all eight
# slices, in a fence 40 um high at the very middle of the spine. A fence around
# the crossbar as well cost 40 to 70 ps on the allocation loop, so the crossbar
# is left to the placer, which puts it around this one.
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]
set middle_y [expr { ($spine_low + $spine_high) / 2.0 }]
set allocators [registers {^u_alloc_[0-9]+[.]}]
set spine [registers {^u_update_core[.](update_wdata|table_we|table_word|drain[$])|^u_reset[.]slice_reset_n}]
set middle [concat $allocators [fan_in_cone $allocators] $spine]
set width [expr { [cell_area $middle] / $fill / 40.0 }]
fence middle $middle [expr { $middle_x - $width / 2 }] [expr { $middle_y - 20.0 }] \
  [expr { $middle_x + $width / 2 }] [expr { $middle_y + 20.0 }]

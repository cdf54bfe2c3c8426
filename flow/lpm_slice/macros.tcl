# Slice macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

# Find the SRAMs by master and sort them into table and bank by name
set table {}
set bank {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } { continue }
  if { [$master getName] ne "fakeram_256x128" } {
    utl::error FLW 911 "macros.tcl: unexpected macro [$inst getName] of [$master getName]"
  }
  set name [$inst getName]
  if { ![regexp {u_sram_(\d+)} $name -> index] } {
    utl::error FLW 912 "macros.tcl: no SRAM index in $name"
  }
  if { [string match *u_table* $name] } {
    dict set table $index $name
  } elseif { [string match *u_bank* $name] } {
    dict set bank $index $name
  } else {
    utl::error FLW 913 "macros.tcl: $name is in neither the table nor the bank"
  }
}
if { [dict size $table] != 4 || [dict size $bank] != 16 } {
  utl::error FLW 914 "macros.tcl: found [dict size $table] table and [dict size $bank] bank SRAMs, expected 4 and 16"
}

set master [[ord::get_db] findMaster fakeram_256x128]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]
set channel $::env(LPM_MACRO_CHANNEL)
set pair_width [expr { 2 * $width + $channel }]
set left [expr { ($core_left + $core_right - 5 * $pair_width) / 2 }]

# Rows on a 2.16 um grid, so that rows of cells and the M4 pins stay on their tracks
set grid 2.16
set upper_y [expr { floor(($core_top - $::env(LPM_NORTH_STRIP) - $height) / $grid) * $grid }]
set lower_y [expr { $upper_y - $height - $::env(LPM_ROW_GAP) }]

# Pair slots west to east. The direct table takes the two middle-west slots of
# the upper row, nearest the lookup pins, with macros 0 and 1 in the middle.
set slots [list \
  upper [list [dict get $bank 10] [dict get $bank 11]] \
  upper [list [dict get $table 2] [dict get $table 3]] \
  upper [list [dict get $table 0] [dict get $table 1]] \
  upper [list [dict get $bank 12] [dict get $bank 13]] \
  upper [list [dict get $bank 14] [dict get $bank 15]] \
  lower [list [dict get $bank 0] [dict get $bank 1]] \
  lower [list [dict get $bank 2] [dict get $bank 3]] \
  lower [list [dict get $bank 4] [dict get $bank 5]] \
  lower [list [dict get $bank 6] [dict get $bank 7]] \
  lower [list [dict get $bank 8] [dict get $bank 9]]]

# Place each pair MY then R0, so both pin edges face the channel between them
set column 0
foreach { row pair } $slots {
  set y [expr { $row eq "upper" ? $upper_y : $lower_y }]
  set x [expr { $left + ($column % 5) * $pair_width }]
  lassign $pair west east
  place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
  place_macro -macro_name $east -location [list [expr { $x + $width + $channel }] $y] -orientation R0 -exact
  foreach name $pair {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  incr column
}
puts "macros.tcl: upper row at $upper_y um, lower row at $lower_y um, first pair at [format %.3f $left] um"

# Keep cells out of the channels between facing macros
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
foreach y [list $lower_y $upper_y] {
  for { set column 0 } { $column < 5 } { incr column } {
    set x [expr { $left + $column * $pair_width + $width }]
    create_blockage -region [list $x [expr { $y - $halo_y }] [expr { $x + $channel }] [expr { $y + $height + $halo_y }]]
  }
}

# Keep the placer a little further from the mouths of the lower row's channels,
# where every wire to that row's pins climbs out of the logic band
set mouth 4.0
for { set column 0 } { $column < 5 } { incr column } {
  set x [expr { $left + $column * $pair_width + $width }]
  create_blockage -soft -region [list $x [expr { $lower_y - $halo_y - $mouth }] [expr { $x + $channel }] [expr { $lower_y - $halo_y }]]
}

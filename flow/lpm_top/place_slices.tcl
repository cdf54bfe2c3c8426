# Slice placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the slice outline against the plan
lassign $::env(TOP_SLICE_SIZE) plan_width plan_height
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lpm_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 8 } {
  utl::error FLW 9101 "Expected 8 lpm_slice instances, found [llength $slices]."
}
set master [[lindex $slices 0] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
if { abs($width - $plan_width) > 0.001 || abs($height - $plan_height) > 0.001 } {
  utl::error FLW 9102 "lpm_slice is $width x $height um, the floorplan was derived for $plan_width x $plan_height."
}

# Place each slice by its number
foreach {number x y orientation} $::env(TOP_SLICE_PLACES) {
  set matches [lsearch -all -inline -regexp [lmap inst $slices { $inst getName }] "u_slice_${number}\$"]
  if { [llength $matches] != 1 } {
    utl::error FLW 9103 "No single instance u_slice_$number among the slices."
  }
  set name [lindex $matches 0]
  puts "Placing $name at ($x, $y) $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Keep global placement out of the channels beside the slices. The blockages are
# soft, so repair buffers may still stand there.
lassign $::env(TOP_SPINE) spine_low spine_high
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {row_low row_high} [list [$core yMin] [expr { round($spine_low * $dbu) }] \
    [expr { round($spine_high * $dbu) }] [$core yMax]] {
  set edges [list [$die xMin]]
  foreach inst $slices {
    set box [$inst getBBox]
    if { [$box yMin] >= $row_low && [$box yMin] < $row_high } {
      lappend edges [$box xMin] [$box xMax]
    }
  }
  lappend edges [$die xMax]
  foreach {gap_low gap_high} [lsort -integer $edges] {
    if { $gap_high > $gap_low } {
      puts "Soft blockage over the channel [expr { $gap_low / double($dbu) }] to\
        [expr { $gap_high / double($dbu) }] um"
      set blockage [odb::dbBlockage_create $block $gap_low $row_low $gap_high $row_high]
      $blockage setSoft
    }
  }
}

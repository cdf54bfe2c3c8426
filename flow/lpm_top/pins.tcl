# Top pin placement

lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
lassign $::env(TOP_SLICE_SIZE) slice_width slice_height
lassign $::env(TOP_SPINE) spine_low spine_high
set lookup_span 40.0

proc port_names { pattern } {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  if { [llength $names] == 0 } {
    utl::error FLW 9201 "No port matches $pattern."
  }
  return $names
}

# Lookup ports above or below their slices
foreach {number x y orientation} $::env(TOP_SLICE_PLACES) {
  set middle [expr { $x + $slice_width / 2 }]
  set low [expr { $middle - $lookup_span / 2 }]
  set high [expr { $middle + $lookup_span / 2 }]
  set edge [expr { $number < 4 ? "top" : "bottom" }]
  puts "lookup$number ports on the $edge edge, $low to $high"
  set_io_pin_constraint -pin_names [port_names "lookup${number}_*"] -region $edge:$low-$high
}

# Clock at the southwest corner
set_io_pin_constraint -pin_names [port_names clk] -region left:[expr { $die_ly + 1 }]-[expr { $die_ly + 5 }]

# APB, resets and scan at the west end of the spine
set west [concat [port_names apb_*] [port_names pclk] [port_names presetn] [port_names rst_n] \
  [port_names scan_*]]
set_io_pin_constraint -pin_names $west -region left:$spine_low-$spine_high

# Core clock trunk and H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take SLVT for the trunk and the H-tree, about 12% faster than LVT at the slow corner
set trunk_cell BUFx24_ASAP7_75t_SL
set htree_cell BUFx24_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set trunk_stages 4
set slice_halo 2.0
set slice_pin_limit 100.0

# Find one master by name
proc master { name } {
  set found [[ord::get_db] findMaster $name]
  if { $found eq "NULL" } {
    utl::error FLW 9401 "No cell $name in the libraries."
  }
  return $found
}

# Add a buffer inside a fence to the fence's group, or legalization moves it out
proc join_fence { inst x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        set group [$block findGroup [$region getName]]
        if { $group ne "NULL" } {
          $group addInst $inst
          puts "  [$inst getName] joins the fence [$region getName]"
        }
      }
    }
  }
}

# Add a clock buffer at a point in um, driven by a net, and return its output
# net. The net takes a name of its own, since a netlist cannot give a wire and
# an instance the same name.
proc add_buffer { name cell x y input } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [master $cell] $name]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row [expr { int(round($y * $dbu)) / $row_height }]
  $inst setOrient [expr { $row % 2 ? "MX" : "R0" }]
  $inst setLocation [expr { int(round($x * $dbu)) }] [expr { $row * $row_height }]
  $inst setPlacementStatus PLACED
  join_fence $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  return $output
}

# Estimate clock wires on M5, where the tap trees are routed, as the slice
# does. The platform's clock value is about 2.7 times as resistive. Sign-off's
# extraction gives the wide trunk wires about M6's resistance per um, near
# M5's (runs/flat_timing.rst).
set_wire_rc -clock -layer M5

# Find the slice clock pins, by slice number
set pins [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lpm_slice" && [regexp {u_slice_([0-7])$} [$inst getName] -> number] } {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    dict set pins $number [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
}
if { [dict size $pins] != 8 } {
  utl::error FLW 9402 "Found [dict size $pins] slice clock pins, expected 8."
}

# Take every sink off the clock port's net
set port [$block findBTerm clk]
set port_net [$port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
$port_net setSigType CLOCK
puts [format "Clock port clk: %d sinks taken off for the trunk" [llength $sinks]]

# Derive the H-tree points from the slice pins: four columns, one row of pins on each side of the spine
set columns [lsort -real -unique [lmap {number point} $pins { format %.3f [lindex $point 0] }]]
if { [llength $columns] != 4 } {
  utl::error FLW 9403 "Slice clock pins stand in [llength $columns] columns, expected 4."
}
set pin_rows [lsort -real -unique [lmap {number point} $pins { format %.3f [lindex $point 1] }]]
lassign $pin_rows south_y north_y
set middle_y [expr { ($south_y + $north_y) / 2.0 }]
set west_x [expr { ([lindex $columns 0] + [lindex $columns 1]) / 2.0 }]
set east_x [expr { ([lindex $columns 2] + [lindex $columns 3]) / 2.0 }]
set root_x [expr { ($west_x + $east_x) / 2.0 }]

# Run the trunk from the port along the south edge, then north up the middle channel to the root
set port_box [$port getBBox]
set start_x [expr { [$port_box xMax] / double($dbu) + 1.0 }]
set start_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
set east_leg [expr { $root_x - $start_x }]
set north_leg [expr { $middle_y - $start_y }]
set trunk_length [expr { $east_leg + $north_leg }]
puts [format "Trunk: %.1f um east and %.1f um north to the root at (%.1f, %.1f)" \
  $east_leg $north_leg $root_x $middle_y]

set trunk_nets {}
set net [add_buffer clk_trunk_0 $trunk_cell $start_x $start_y $port_net]
lappend trunk_nets $net
for { set stage 1 } { $stage < $trunk_stages } { incr stage } {
  set along [expr { $trunk_length * $stage / $trunk_stages }]
  if { $along <= $east_leg } {
    set x [expr { $start_x + $along }]
    set y $start_y
  } else {
    set x $root_x
    set y [expr { $start_y + $along - $east_leg }]
  }
  puts [format "  stage %d at (%.1f, %.1f)" $stage $x $y]
  set net [add_buffer clk_trunk_$stage $trunk_cell $x $y $net]
  lappend trunk_nets $net
}

# Build the H-tree: root, one branch point on each side, one at each column of slices
set htree_nets {}
set root [add_buffer clk_htree_root $htree_cell $root_x $middle_y $net]
lappend htree_nets $root
set column_nets [dict create]
foreach {side side_x} [list west $west_x east $east_x] {
  # A repeater halfway along each half of the root's span. Unbuffered, the
  # root drove 440 um of trunk wire, twice a trunk stage, and the branches'
  # inputs slewed 146 and 180 ps at SS on sign-off's extraction (run T26).
  set half [add_buffer clk_htree_${side}_half $htree_cell [expr { ($root_x + $side_x) / 2.0 }] $middle_y $root]
  lappend htree_nets $half
  set branch [add_buffer clk_htree_$side $htree_cell $side_x $middle_y $half]
  lappend htree_nets $branch
  foreach column_x $columns {
    if { ($side eq "west") == ($column_x < $root_x) } {
      set column [lsearch -exact $columns $column_x]
      set leaf [add_buffer clk_htree_column_$column $htree_cell $column_x $middle_y $branch]
      lappend htree_nets $leaf
      dict set column_nets $column_x $leaf
    }
  }
}

# Each slice clock pin hangs on its column's net, outside every tap net, so
# that the tree builder cannot hold it back to the latency of the top's
# registers below the tap. Behind a tap of its own, a slice pin came up to
# 73 ps after its column's input (run T27); the budget allows 60 ps
# (doc/spec.rst, Clock structure). The slice's view must carry its clock
# tree, since a view without one loads its pin with every register.
set pin_load [get_property [lindex [get_lib_pins */lpm_slice/clk] 0] capacitance]
if { $pin_load >= $slice_pin_limit } {
  utl::error FLW 9405 [format "The slice view's clock pin loads %.1f fF: a view without its clock tree cannot hang on a column." $pin_load]
}
puts [format "Slice clock pin load %.1f fF: a tree in the view" $pin_load]

# Put one tap beside each slice clock pin, just outside the slice halo, for
# the top's registers around it
set tap_nets [dict create]
set tap_points [dict create]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
dict for {number point} $pins {
  lassign $point x y
  set column_net [dict get $column_nets [format %.3f $x]]
  if { $y > $middle_y } {
    set tap_y [expr { $y - $slice_halo - 2 * $row_height }]
  } else {
    set tap_y [expr { $y + $slice_halo + $row_height }]
  }
  set tap [add_buffer clk_tap_$number $tap_cell $x $tap_y $column_net]
  [[$block findInst u_slice_$number] findITerm clk] connect $column_net
  dict set tap_nets $number $tap
  dict set tap_points $number [list $x $tap_y]
}

# Hang every other sink on its nearest tap
set counts [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "lpm_slice" } {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  set best {}
  set best_distance 1e9
  dict for {number point} $tap_points {
    set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
    if { $distance < $best_distance } {
      set best $number
      set best_distance $distance
    }
  }
  $iterm connect [dict get $tap_nets $best]
  dict incr counts $best
}
foreach number [lsort [dict keys $tap_nets]] {
  set count [expr { [dict exists $counts $number] ? [dict get $counts $number] : 0 }]
  puts [format "Tap clk_tap_%d at (%.1f, %.1f): %d registers" $number \
    {*}[dict get $tap_points $number] $count]
}

# Route the trunk and the H-tree on wide M6 and M7. The kit's width table on
# these layers goes from 0.032 to 0.16 um, so twice the least width is not
# drawn and the next width is taken, with the spacing that the kit asks of
# wide wires.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net [concat $trunk_nets $htree_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
set_net_routing -layers M6-M7 [get_nets {clk_trunk_* clk_htree_*}]

# Legalize the new buffers and keep them where they land
detailed_placement
foreach inst [$block getInsts] {
  if { [regexp {^clk_(trunk|htree|tap|pin)_} [$inst getName]] } {
    lassign [$inst getLocation] x y
    puts [format "  %-20s %-22s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    $inst setPlacementStatus FIRM
  }
}

# Build the trees behind the clock gates first. The tree builder counts the
# time behind a gate when it balances the tap trees, but only for a tree that
# stands already: built in one call, the gates sat at the registers' latency
# and their registers came 60 to 110 ps later (run T20).
set gated_nets {}
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } { continue }
  set net [[$inst findITerm GCLK] getNet]
  if { $net ne "NULL" } {
    lappend gated_nets [$net getName]
  }
}
set gated_args $::env(CTS_ARGS)
if { ![regsub {\-clk_nets \{[^\}]*\}} $gated_args "-clk_nets {$gated_nets}" gated_args] } {
  utl::error FLW 9404 "CTS_ARGS gives no -clk_nets list."
}
puts "Clock gates: trees on [llength $gated_nets] gated nets ahead of the tap trees"
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$gated_args

# Keep one buffer level below each gate, before the tap trees count the time
# behind the gates
source $::env(LPM_FLOW_COMMON)/gate_levels.tcl
flatten_gate_trees

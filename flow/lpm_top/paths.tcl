# Top paths to read after placement

set bank_registers [get_cells {u_alloc_*.range_*}]
set crossbar_registers [get_cells {u_crossbar.line_data*}]

report_group "worst path"

# Allocation loop through the slices' Liberty
report_group "allocation loop" -through [get_pins {u_slice_*/bank_req_*}] \
  -to [get_pins {u_slice_*/bank_grant}]
for {set slice 0} {$slice < 8} {incr slice} {
  report_checks -path_delay max -through [get_pins "u_slice_$slice/bank_req_*"] \
    -to [get_pins {u_slice_*/bank_grant}] -format end
}

# Bank register to each slice's range inputs
report_group "bank register to range inputs" -from $bank_registers -to [get_pins {u_slice_*/range_*}]
for {set slice 0} {$slice < 8} {incr slice} {
  report_checks -path_delay max -from $bank_registers -to [get_pins "u_slice_$slice/range_*"] -format end
}

# Read data of slice 0, whose farthest pair is farthest from the middle
report_group "slice 0 read data to the crossbar register" \
  -through [get_pins {u_slice_0/range_rdata*}] -to $crossbar_registers
for {set slice 1} {$slice < 8} {incr slice} {
  report_checks -path_delay max -through [get_pins "u_slice_$slice/range_rdata*"] \
    -to $crossbar_registers -format end
}

# Crossbar register to each slice's returned line
report_group "crossbar register to line_data" -from $crossbar_registers \
  -to [get_pins {u_slice_*/line_data*}]
for {set slice 0} {$slice < 8} {incr slice} {
  report_checks -path_delay max -from $crossbar_registers -to [get_pins "u_slice_$slice/line_data*"] \
    -format end
}

# Worst ends, one path each
puts "\n=== worst 30 ends"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end

# Where the spine's register groups were placed, 10% to 90% of each
puts "\n=== register groups"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] } { continue }
  if { [regexp {^(u_alloc|u_crossbar|u_update_core|u_update_apb|u_reset)} [$inst getName] -> name] } {
    lassign [$inst getLocation] x y
    dict lappend places $name [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
}
dict for { name points } $places {
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set low [expr { [llength $xs] / 10 }]
  set high [expr { [llength $xs] * 9 / 10 }]
  puts [format "%-14s %5d registers, x %6.1f to %6.1f, y %6.1f to %6.1f um" $name [llength $xs] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}

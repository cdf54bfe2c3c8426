# Placed timing of the top's paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc pins_of { pattern } {
  set pins [get_pins $pattern]
  if { [llength $pins] == 0 } {
    utl::error FLW 9401 "No pin matches $pattern."
  }
  return $pins
}

proc cells_of { pattern } {
  set cells [get_cells $pattern]
  if { [llength $cells] == 0 } {
    utl::error FLW 9402 "No cell matches $pattern."
  }
  return $cells
}

proc heading { text } {
  puts "\n==== $text"
}

# Totals over both corners, then the worst of each
heading "totals"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner { slow fast } {
  heading "$corner corner"
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
heading "utilization"
report_design_area

# Worst paths at the slow corner
heading "worst paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -scenes slow -fields { fanout cap slew } -digits 1

# Allocation loop through the slices' Liberty
heading "allocation loop, slice request to grant"
for { set slice 0 } { $slice < 8 } { incr slice } {
  report_checks -path_delay max -scenes slow -through [pins_of u_slice_$slice/bank_req_*] \
    -to [pins_of u_slice_*/bank_grant] -format end
}
report_checks -path_delay max -scenes slow -through [pins_of u_slice_*/bank_req_*] \
  -to [pins_of u_slice_*/bank_grant] -fields { fanout cap } -digits 1

# Bank register to the range inputs of each slice
heading "bank register to range_*"
for { set slice 0 } { $slice < 8 } { incr slice } {
  report_checks -path_delay max -scenes slow -from [cells_of u_alloc_*.range_*] \
    -to [pins_of u_slice_$slice/range_*] -format end
}
report_checks -path_delay max -scenes slow -from [cells_of u_alloc_*.range_*] \
  -to [pins_of u_slice_*/range_*] -fields { fanout cap } -digits 1

# Read data of slice 0, its farthest pair, to the crossbar registers
heading "slice 0 range_rdata to the crossbar register"
report_checks -path_delay max -scenes slow -through [pins_of u_slice_0/range_rdata*] \
  -to [cells_of u_crossbar.line_data*] -fields { fanout cap } -digits 1
for { set slice 1 } { $slice < 8 } { incr slice } {
  report_checks -path_delay max -scenes slow -through [pins_of u_slice_$slice/range_rdata*] \
    -to [cells_of u_crossbar.line_data*] -format end
}

# Crossbar register to line_data of each slice
heading "crossbar register to line_data"
for { set slice 0 } { $slice < 8 } { incr slice } {
  report_checks -path_delay max -scenes slow -from [cells_of u_crossbar.line_data*] \
    -to [pins_of u_slice_$slice/line_data*] -format end
}
report_checks -path_delay max -scenes slow -from [cells_of u_crossbar.line_data*] \
  -to [pins_of u_slice_*/line_data*] -fields { fanout cap } -digits 1

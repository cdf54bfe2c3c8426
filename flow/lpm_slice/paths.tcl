# Slice paths to read after placement

set table [get_cells -hierarchical -filter "ref_name == fakeram_256x128" u_table*]
set bank [get_cells -hierarchical -filter "ref_name == fakeram_256x128" u_bank*]

report_group "worst path"
report_group "allocation loop, request register out" -to [get_ports {bank_req_*}]
report_group "allocation loop, grant in" -from [get_ports bank_grant]
report_group "lookup port to direct-table address" -from [get_ports {lookup_req_*}] -to $table
report_group "lookup port to registers" -from [get_ports {lookup_req_*}]
report_group "returned line to comparator and request register" -from [get_ports {line_data[*]}]
report_group "own bank port to SRAM" -from [get_ports {range_*}] -to $bank
report_group "update bus to SRAM" -from [get_ports {update_wdata[*]}]
report_group "direct-table read" -from $table
report_group "range bank read" -from $bank
report_group "to lookup outputs" -to [get_ports {lookup_*}]
report_group "to read data outputs" -to [get_ports {range_rdata[*]}]

# Worst ends, one path each
puts "\n=== worst 30 ends"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end

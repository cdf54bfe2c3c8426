# Slice, functional mode

source /opt/signoff/sdc.tcl

# Core clock, 1.05 GHz at the slow corner (times in ps, loads in fF)
create_clock -name core_clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port load and drive
set_load 10 [all_outputs]

# Leave the driver out of timing views, or every arc of the view would carry its delay
if {![info exists ::env(LPM_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Hold scan enable low in this mode. The flow sets LPM_SCAN_FREE to leave it free,
# so that scan_en gets its buffer tree and the shift paths get hold repair.
if {![info exists ::env(LPM_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port delays count from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# Lookup request from the pipeline, the top's 475 ps and its port buffer and
# wire, and no minimum, as at the top's ports. The maximum also holds the
# 85 ps by which the top's registers, against whose mean the top counts the
# port, arrive after this level's own registers at the slow corner, with the
# top's 5% derate on both clock paths (run T6).
set_input_delay {*}$outside -max 560 [get_ports {lookup_req_valid lookup_req_addr[*] lookup_req_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lookup_req_valid lookup_req_addr[*] lookup_req_tag[*]}]

# Lookup ready and response, the top's 475 ps and its port buffer and wire
set_output_delay {*}$outside -max 520 [get_ports {lookup_req_ready lookup_rsp_valid lookup_rsp_hop[*] lookup_rsp_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lookup_req_ready lookup_rsp_valid lookup_rsp_hop[*] lookup_rsp_tag[*]}]

# Allocation loop, request register beside the pins at both ends
# The grant arrives about 700 ps in, and the top's flat timing of the loop decides.
# The request's budget is 20 ps tighter than release 1.1's 770 ps, the full
# shift by which the top's allocators capture earlier behind 1.2's tap trees.
# The request registers' leaf buffer is sized up after the tree
# (flow/lpm_slice/request_path.tcl), since without it the request missed
# 790 ps by 1.5 ps (T34). The top's flat timing of the loop decides the rest.
set_output_delay {*}$outside -max 790 [get_ports {bank_req_valid bank_req_bank[*] bank_req_row[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bank_req_valid bank_req_bank[*] bank_req_row[*]}]
set_input_delay {*}$outside -max 700 [get_ports bank_grant]
set_input_delay {*}$outside -min 20 [get_ports bank_grant]

# Own bank from the top's bank register, hold buffers to the SRAM included
set_input_delay {*}$outside -max 600 [get_ports {range_en range_we range_row[*]}]
set_input_delay {*}$outside -min 20 [get_ports {range_en range_we range_row[*]}]

# Read data register to the top's response crossbar
set_output_delay {*}$outside -max 760 [get_ports {range_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {range_rdata[*]}]

# Returned line from the crossbar register at the middle of the spine, about
# 400 um and 420 ps away for the outer slices
set_input_delay {*}$outside -max 420 [get_ports {line_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {line_data[*]}]

# Update bus from the spine, fanned out to every SRAM's write data
set_input_delay {*}$outside -max 520 [get_ports {update_wdata[*]}]
set_input_delay {*}$outside -min 20 [get_ports {update_wdata[*]}]
# The top's update bus register loads two edges before any SRAM write with it,
# as in the top's constraints, and the assertion update_wdata_settled in the
# update engine fails any testbench run in which it changes at the edge before
# a write. The bus only reaches the SRAMs' write data, so it has two cycles
# here too. Hold stays at the launch edge.
set update_srams [get_pins {u_bank.u_sram_*.u_macro/wd_in[*] u_table.u_sram_*.u_macro/wd_in[*]}]
set_multicycle_path -setup 2 -from [get_ports {update_wdata[*]}] -to $update_srams
set_multicycle_path -hold 1 -from [get_ports {update_wdata[*]}] -to $update_srams

# Table write and reset from spine registers, registered at the port
set_input_delay {*}$outside -max 650 [get_ports {table_we table_word[*] rst_n}]
set_input_delay {*}$outside -min 20 [get_ports {table_we table_word[*] rst_n}]

# Drain report to the spine's drain register
set_output_delay {*}$outside -max 750 [get_ports drain_busy]
set_output_delay {*}$outside -min 0 [get_ports drain_busy]

# Scan enable is static in each mode, so the flow, which leaves it free, may take a whole cycle
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 20 [get_ports scan_en]

# Scan chain ends at the south edge
set_input_delay {*}$outside -max 650 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

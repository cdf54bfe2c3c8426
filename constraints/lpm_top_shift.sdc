# lpm_top scan shift mode

source /opt/signoff/sdc.tcl

set core_period 10000
set apb_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]
# Both resets held inactive while shifting
set_case_analysis 1 [get_ports {rst_n presetn}]

# Port environment
# Leave the driver out of timing views, or every arc of the view would carry its delay
if {![info exists ::env(LPM_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The slices' views rest on the SRAMs' typical-only model, so their arcs take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */lpm_slice]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */lpm_slice]

# Lookup ports, 380 ps outside on the north edge and 475 ps on the south edge
set core_outside [at_mean_arrival core_clk]
foreach {pipelines outside} {{0 1 2 3} 380 {4 5 6 7} 475} {
  foreach p $pipelines {
    set inputs [get_ports "lookup${p}_req_valid lookup${p}_req_addr* lookup${p}_req_tag*"]
    set outputs [get_ports "lookup${p}_req_ready lookup${p}_rsp_*"]
    set_input_delay {*}$core_outside -max $outside $inputs
    set_input_delay {*}$core_outside -min 0 $inputs
    set_output_delay {*}$core_outside -max $outside $outputs
    set_output_delay {*}$core_outside -min 0 $outputs
  }
}

# Core scan chains, 5 ns outside
for {set chain 0} {$chain < 18} {incr chain} {
  set_input_delay {*}$core_outside -max 5000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max 5000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# APB scan chain, 5 ns outside
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[18]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[18]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[18]}]

# Crossings between core_clk and apb_clk
set request_stage [get_pins {u_update_core.u_request_sync.first*/D}]
set hold_stage [get_pins {u_update_apb.u_hold_sync.first*/D}]
set copy_registers [get_pins {u_update_core.copy_op*/D u_update_core.copy_line*/D
  u_update_core.copy_word*/D u_update_core.copy_data*/D}]

# The command request is a level that the core side synchronizes, so its path is
# bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $request_stage
# No hold check into the request synchronizer.
set_false_path -hold -from [get_clocks apb_clk] -to $request_stage

# The hold level is a level that the APB side synchronizes, so its path is
# bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $hold_stage
# No hold check into the hold synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to $hold_stage

# The staged registers cannot change while the request is pending, and the core
# side copies them two core edges or more after its synchronized request rises.
# One core period bounds the copy well inside that margin.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $copy_registers
# No hold check on the qualified copy, whose data are stable at the copy edge.
set_false_path -hold -from [get_clocks apb_clk] -to $copy_registers

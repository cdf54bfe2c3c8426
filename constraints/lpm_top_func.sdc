# lpm_top functional mode

source /opt/signoff/sdc.tcl

set core_period 952
set apb_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# Core scan chains, static in this mode, 100 ps outside
for {set chain 0} {$chain < 18} {incr chain} {
  set_input_delay {*}$core_outside -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Update bus to the slices
set update_bus [get_pins {u_update_core.update_wdata*/CLK}]
set update_bus_pins [get_pins {u_slice_*/update_wdata*}]
# update_wdata loads one edge after a command is copied, and no SRAM writes with it
# until two edges later (a line write at G+1 >= T+3, a table write at T+4), so the
# spine register has two cycles to every slice. The assertion update_wdata_settled
# in the update engine fails any testbench run in which it changes at the edge
# before a write. The slice pins are named as a point of the path, so the same
# exception holds on the slice's timing view and on the flat netlist.
set_multicycle_path -setup 2 -from $update_bus -through $update_bus_pins
# Hold stays at the launch edge, as for a one-cycle path.
set_multicycle_path -hold 1 -from $update_bus -through $update_bus_pins

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# APB scan chain, static in this mode, 100 ps outside
set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[18]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[18]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[18]}]

# Crossings between core_clk and apb_clk
set core_reset_stages [get_pins {u_reset.u_core_sync.first*/D u_reset.u_apb_to_core.first*/D}]
set apb_reset_stages [get_pins {u_reset.u_apb_sync.first*/D u_reset.u_core_to_apb.first*/D}]
set request_stage [get_pins {u_update_core.u_request_sync.first*/D}]
set hold_stage [get_pins {u_update_apb.u_hold_sync.first*/D}]
set copy_registers [get_pins {u_update_core.copy_op*/D u_update_core.copy_line*/D
  u_update_core.copy_word*/D u_update_core.copy_data*/D}]
set_input_delay 0 -clock core_clk [get_ports {rst_n presetn}]
set_input_delay 0 -clock apb_clk -add_delay [get_ports {rst_n presetn}]

# rst_n and presetn change at any time and each enters a two-flop synchronizer in
# both domains, so only the wire to the first stage is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}] \
  -to [concat $core_reset_stages $apb_reset_stages]
# No hold check on the reset synchronizer inputs, for the same reason.
set_false_path -hold -from [get_ports {rst_n presetn}] -to [concat $core_reset_stages $apb_reset_stages]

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

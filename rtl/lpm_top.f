rtl/lpm_pkg.sv
rtl/lpm_sram_256x128.sv
rtl/lpm_clock_gate.sv
rtl/lpm_priority.sv
rtl/lpm_round_robin.sv
rtl/lpm_ingress.sv
rtl/lpm_direct_table.sv
rtl/lpm_context_file.sv
rtl/lpm_issue.sv
rtl/lpm_compare.sv
rtl/lpm_result_queue.sv
rtl/lpm_range_bank.sv
rtl/lpm_slice.sv
rtl/lpm_sync.sv
rtl/lpm_reset_pipeline.sv
rtl/lpm_bank_allocator.sv
rtl/lpm_response_crossbar.sv
rtl/lpm_update_apb.sv
rtl/lpm_update_core.sv
rtl/lpm_top.sv

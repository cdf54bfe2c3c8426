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

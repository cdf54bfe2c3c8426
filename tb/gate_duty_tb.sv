// Clock gate enable duty

module gate_duty_tb;

  import lpm_pkg::*;

  lpm_top_tb bench ();

  longint cycles;
  longint pclk_cycles;
  longint fill_count;
  longint row_count;
  longint entry_count;
  longint read_count;
  longint line_count;
  longint copy_count;
  longint staging_count;

  // Count the open gates at each edge out of reset
  `define SLICE_DUTY(n) \
    always @(posedge bench.dut.clk) begin \
      if (bench.dut.core_reset_n) begin \
        for (int c = 0; c < CONTEXTS; c++) begin \
          fill_count += longint'(bench.dut.u_slice_``n``.u_contexts.pending[c]); \
          row_count += longint'(bench.dut.u_slice_``n``.u_contexts.pending[c] || bench.dut.u_slice_``n``.u_contexts.held_here[c]); \
          entry_count += longint'(|bench.dut.u_slice_``n``.u_results.held_here[c]); \
        end \
        read_count += longint'(bench.dut.u_slice_``n``.u_bank.read_valid); \
        line_count += longint'(|bench.dut.u_crossbar.select[n]); \
      end \
    end

  `SLICE_DUTY(0)
  `SLICE_DUTY(1)
  `SLICE_DUTY(2)
  `SLICE_DUTY(3)
  `SLICE_DUTY(4)
  `SLICE_DUTY(5)
  `SLICE_DUTY(6)
  `SLICE_DUTY(7)

  always @(posedge bench.dut.clk) begin
    if (bench.dut.core_reset_n) begin
      cycles += 1;
      copy_count += longint'(bench.dut.u_update_core.take);
    end
  end

  always @(posedge bench.dut.pclk) begin
    if (bench.dut.apb_reset_n) begin
      pclk_cycles += 1;
      staging_count += longint'($countones({bench.dut.u_update_apb.data_load,
                                            bench.dut.u_update_apb.line_load,
                                            bench.dut.u_update_apb.word_load}));
    end
  end

  // Print each group's share of edges with its gate open
  function automatic void report(string name, longint count, longint gates, longint edges);
    $display("duty %-28s %4d gates %8.4f %%", name, gates, 100.0 * real'(count) / (real'(gates) * real'(edges)));
  endfunction

  final begin
    $display("duty over %0d clk and %0d pclk edges out of reset", cycles, pclk_cycles);
    report("context fields", fill_count, SLICES * CONTEXTS, cycles);
    report("context rows", row_count, SLICES * CONTEXTS, cycles);
    report("result queue entries", entry_count, SLICES * CONTEXTS, cycles);
    report("bank read data", read_count, SLICES, cycles);
    report("crossbar line registers", line_count, SLICES, cycles);
    report("update copy", copy_count, 1, cycles);
    report("APB staging", staging_count, 10, pclk_cycles);
  end

endmodule

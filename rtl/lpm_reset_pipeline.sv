// Reset pipelines of both domains

module lpm_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic slice_reset_n,
  output logic core_reset_n,
  output logic apb_reset_n,
  output logic apb_reset_next_n,
  output logic core_reset_seen,
  output logic apb_reset_seen
);

  logic core_synced;
  logic core_out;
  logic core_local;
  logic apb_synced;
  logic core_in_pclk;
  logic apb_in_clk;

  // Synchronize the core reset
  lpm_sync u_core_sync (
    .clk    (clk),
    .clear  (1'b0),
    .data   (rst_n),
    .synced (core_synced)
  );

  // Fan out to the slices and the top
  // The slices register the reset once more at their port, so the top's own
  // branch takes two registers after the out flop and every core register
  // enters and leaves reset at the same edge.
  always_ff @(posedge clk) begin
    core_out <= core_synced;
    slice_reset_n <= core_out;
    core_local <= core_out;
    core_reset_n <= core_local;
  end

  // Synchronize the APB reset
  lpm_sync u_apb_sync (
    .clk    (pclk),
    .clear  (1'b0),
    .data   (presetn),
    .synced (apb_synced)
  );

  always_ff @(posedge pclk) begin
    apb_reset_n <= apb_synced;
  end

  // The value that apb_reset_n takes at the next edge
  assign apb_reset_next_n = apb_synced;

  // Show the core reset to the APB side
  lpm_sync u_core_to_apb (
    .clk    (pclk),
    .clear  (1'b0),
    .data   (rst_n),
    .synced (core_in_pclk)
  );

  assign core_reset_seen = ~core_in_pclk;

  // Show the APB reset to the core side
  lpm_sync u_apb_to_core (
    .clk    (clk),
    .clear  (1'b0),
    .data   (presetn),
    .synced (apb_in_clk)
  );

  assign apb_reset_seen = ~apb_in_clk;

endmodule

// Two-flop synchronizer

module lpm_sync (
  input  logic clk,
  input  logic clear,
  input  logic data,
  output logic synced
);

  logic first;

  // Sample the foreign level
  always_ff @(posedge clk) begin
    first <= data & ~clear;
    synced <= first & ~clear;
  end

endmodule

// Clock gate cell for two-state RTL runs

module ICGx8DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      open_gate = ENA || SE;
    end
  end

  assign GCLK = CLK && open_gate;

endmodule

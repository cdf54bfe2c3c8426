// Clock gate

module lpm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_SL u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule

// Response crossbar

module lpm_response_crossbar
  import lpm_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic [BANKS-1:0]                  read_valid,
  input  logic [BANKS-1:0][2:0]             read_winner,
  input  logic [BANKS-1:0][RETURN_WIDTH-1:0] range_rdata,
  output logic [SLICES-1:0][RETURN_WIDTH-1:0] line_data
);

  logic [BANKS-1:0]             return_valid;
  logic [BANKS-1:0][2:0]        return_winner;
  logic [SLICES-1:0][BANKS-1:0] select;
  logic [SLICES-1:0][RETURN_WIDTH-1:0] selected;

  // Follow each bank read to G+1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= '0;
      return_winner <= '0;
    end else begin
      return_valid <= read_valid;
      return_winner <= read_winner;
    end
  end

  // Decode the one-hot select at G+2
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (!reset_n) begin
          select[s][b] <= 1'b0;
        end else begin
          select[s][b] <= return_valid[b] && return_winner[b] == 3'(s);
        end
      end
    end
  end

  // Mux the returning line
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      selected[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected[s] = selected[s] | ({RETURN_WIDTH{select[s][b]}} & range_rdata[b]);
      end
    end
  end

  // Capture the line at G+3, each slice's line behind RETURN_CLONES clones of
  // its gate, which share one enable and each clock one run of bits
  for (genvar s = 0; s < SLICES; s++) begin : g_line
    logic line_enable;
    logic [RETURN_CLONES-1:0] line_clk;

    assign line_enable = !reset_n || |select[s];

    for (genvar c = 0; c < RETURN_CLONES; c++) begin : g_clone
      localparam int LOW = c * RETURN_WIDTH / RETURN_CLONES;
      localparam int BITS = (c + 1) * RETURN_WIDTH / RETURN_CLONES - LOW;

      lpm_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (line_enable),
        .scan_en   (scan_en),
        .gated_clk (line_clk[c])
      );

      always_ff @(posedge line_clk[c]) begin
        if (!reset_n) begin
          line_data[s][LOW +: BITS] <= '0;
        end else begin
          line_data[s][LOW +: BITS] <= selected[s][LOW +: BITS];
        end
      end
    end
  end

endmodule

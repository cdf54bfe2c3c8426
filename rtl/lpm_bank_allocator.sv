// Bank allocator and bank register

module lpm_bank_allocator
  import lpm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic [SLICES-1:0]                  slice_valid,
  input  logic [SLICES-1:0][2:0]             slice_bank,
  input  logic [SLICES-1:0][ROW_BITS-1:0]    slice_row,
  input  logic                               line_request,
  input  logic [2:0]                         line_request_bank,
  input  logic [ROW_BITS-1:0]                line_request_row,
  output logic [SLICES-1:0]                  grant,
  output logic                               line_grant,
  output logic                               range_en,
  output logic                               range_we,
  output logic [ROW_BITS-1:0]                range_row,
  output logic [2:0]                         winner
);

  logic [SLICES-1:0] request;
  logic [SLICES-1:0] after_pointer;
  logic [SLICES-1:0] masked;
  logic [SLICES-1:0] masked_before;
  logic [SLICES-1:0] request_before;
  logic [SLICES-1:0] grant_before;
  logic              any_request;
  logic [ROW_BITS-1:0] winner_row;
  logic [2:0]        winner_index;

  // Slices numbered below s
  function automatic logic [SLICES-1:0] below(input int s);
    below = SLICES'((1 << s) - 1);
  endfunction

  // Mask the requests for this bank
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      request[s] = slice_valid[s] && slice_bank[s] == 3'(BANK);
    end
  end

  assign any_request = |request;

  // Search from the slice after the pointer
  // after_pointer holds the slices numbered above the last winner, so the
  // grant needs only two priority encoders and a select.
  assign masked = request & after_pointer;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      masked_before[s] = |(masked & below(s));
      request_before[s] = |(request & below(s));
    end
  end

  assign grant = (|masked) ? (masked & ~masked_before) : (request & ~request_before);

  // Grant a line write only in a free cycle
  assign line_grant = line_request && line_request_bank == 3'(BANK) && !any_request;

  // Select the winning row
  always_comb begin
    winner_row = '0;
    winner_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        winner_row = winner_row | slice_row[s];
        winner_index = winner_index | 3'(s);
      end
    end
  end

  // Move the pointer to the winner
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      grant_before[s] = |(grant & below(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_pointer <= '0;
    end else if (any_request) begin
      after_pointer <= grant_before;
    end
  end

  // Load the bank register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      range_en <= 1'b0;
      range_we <= 1'b0;
      range_row <= '0;
      winner <= '0;
    end else begin
      range_en <= any_request || line_grant;
      range_we <= line_grant;
      if (any_request) begin
        range_row <= winner_row;
        winner <= winner_index;
      end else if (line_grant) begin
        range_row <= line_request_row;
      end
    end
  end

endmodule

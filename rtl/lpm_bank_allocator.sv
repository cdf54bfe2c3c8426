// Bank allocator and bank register

module lpm_bank_allocator
  import lpm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic [SLICES-1:0]                  slice_request,
  input  logic [SLICES-1:0][2:0]             slice_bank,
  input  logic [SLICES-1:0][ROW_BITS-1:0]    slice_row,
  input  logic [SLICES-1:0]                  slice_grant,
  input  logic                               line_request,
  input  logic [2:0]                         line_request_bank,
  input  logic [ROW_BITS-1:0]                line_request_row,
  output logic [SLICES-1:0][SLICES-1:0]      ahead,
  output logic                               line_grant,
  output logic                               range_en,
  output logic                               range_we,
  output logic [ROW_BITS-1:0]                range_row,
  output logic [2:0]                         winner
);

  logic [SLICES-1:0]   request;
  logic [SLICES-1:0]   granted;
  logic [SLICES-1:0]   after_pointer;
  logic [SLICES-1:0]   granted_before;
  logic                any_request;
  logic [ROW_BITS-1:0] winner_row;
  logic [2:0]          winner_index;

  // Select the requests for this bank
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      request[s] = slice_request[s] && slice_bank[s] == 3'(BANK);
    end
  end

  assign any_request = |request;

  // Order the slices from the one after the pointer
  // after_pointer holds the slices numbered above the last winner. Slice o is
  // ahead of slice s when it lies after the pointer and s does not, or when
  // both lie on the same side and o is numbered lower.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int o = 0; o < SLICES; o++) begin
        if (o == s) begin
          ahead[s][o] = 1'b0;
        end else if (after_pointer[o] != after_pointer[s]) begin
          ahead[s][o] = after_pointer[o];
        end else begin
          ahead[s][o] = o < s;
        end
      end
    end
  end

  // Take the winner from the slice grants
  assign granted = slice_grant & request;

  // Grant a line write only in a free cycle
  assign line_grant = line_request && line_request_bank == 3'(BANK) && !any_request;

  // Select the winning row
  always_comb begin
    winner_row = '0;
    winner_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (granted[s]) begin
        winner_row = winner_row | slice_row[s];
        winner_index = winner_index | 3'(s);
      end
    end
  end

  // Move the pointer to the winner
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      granted_before[s] = |(granted & SLICES'((1 << s) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_pointer <= '0;
    end else if (any_request) begin
      after_pointer <= granted_before;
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

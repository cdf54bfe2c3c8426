// Line compare and its context pipeline

module lpm_compare
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Granted request
  input  logic                    granted,
  input  logic [CONTEXT_BITS-1:0] request_context,

  // Context read before the line returns
  output logic [CONTEXT_BITS-1:0] read_context,
  input  logic [KEY_BITS-1:0]     read_key,
  input  logic [TAG_BITS-1:0]     read_tag,
  input  logic [LINE_BITS-1:0]    read_root,
  input  logic [LEVEL_BITS-1:0]   read_level,
  input  logic                    read_last,

  // Returned line
  input  logic [LINE_WIDTH-1:0]   line_data,

  // Child line
  output logic                    child_valid,
  output logic [CONTEXT_BITS-1:0] child_context,
  output logic [LEVEL_BITS-1:0]   child_level,
  output logic [BANK_BITS-1:0]    child_bank,
  output logic [ROW_BITS-1:0]     child_row,

  // Line result
  output logic                    result_valid,
  output logic [CONTEXT_BITS-1:0] result_context,
  output logic [HOP_BITS-1:0]     result_hop,
  output logic [TAG_BITS-1:0]     result_tag
);

  localparam int FLIGHT = 3;

  logic [FLIGHT-1:0]                     flight_valid;
  logic [FLIGHT-1:0][CONTEXT_BITS-1:0]   flight_context;
  logic                                  compare_valid;
  logic [CONTEXT_BITS-1:0]               compare_context;
  logic [KEY_BITS-1:0]                   key;
  logic [TAG_BITS-1:0]                   tag;
  logic [LINE_BITS-1:0]                  root;
  logic [LEVEL_BITS-1:0]                 level;
  logic                                  last;
  logic [FIELDS-1:0][VALUE_BITS-1:0]     value;
  logic [FIELDS-1:0][LINE_BITS-1:0]      candidate;
  logic [FIELDS-1:0][BANK_BITS-1:0]      candidate_bank;
  logic [FIELDS-1:1]                     at_most_key;
  logic [FIELDS-1:0]                     slot;
  logic [VALUE_BITS-1:0]                 slot_value;
  logic [BANK_BITS-1:0]                  slot_bank;
  logic [ROW_BITS-1:0]                   slot_row;

  // Contexts from the grant to the line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-2:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    flight_context <= {flight_context[FLIGHT-2:0], request_context};
  end

  assign read_context = flight_context[FLIGHT-1];

  // Compare register, loaded the edge before the line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= flight_valid[FLIGHT-1];
    end
  end

  always_ff @(posedge clk) begin
    compare_context <= read_context;
    key <= read_key;
    tag <= read_tag;
    root <= read_root;
    level <= read_level;
    last <= read_last;
  end

  // Fields and their child lines, in parallel with the compares
  always_comb begin
    for (int j = 0; j < FIELDS; j++) begin
      value[j] = line_data[FIELD_BITS*j +: VALUE_BITS];
      candidate[j] = root + LINE_BITS'(value[j]);
      candidate_bank[j] = line_bank(candidate[j]);
    end
  end

  // Bounds of fields 1 to 7 against the key
  always_comb begin
    for (int j = 1; j < FIELDS; j++) begin
      at_most_key[j] = line_data[FIELD_BITS*j+VALUE_BITS +: KEY_BITS] <= key;
    end
  end

  // Highest field whose bound is at most the key, one-hot
  always_comb begin
    for (int j = 0; j < FIELDS; j++) begin
      slot[j] = (j == 0) || at_most_key[j];
      for (int k = j + 1; k < FIELDS; k++) begin
        slot[j] = slot[j] && !at_most_key[k];
      end
    end
  end

  // Value and child line of the slot
  always_comb begin
    slot_value = '0;
    slot_bank = '0;
    slot_row = '0;
    for (int j = 0; j < FIELDS; j++) begin
      slot_value = slot_value | (value[j] & {VALUE_BITS{slot[j]}});
      slot_bank = slot_bank | (candidate_bank[j] & {BANK_BITS{slot[j]}});
      slot_row = slot_row | (candidate[j][LINE_BITS-1:3] & {ROW_BITS{slot[j]}});
    end
  end

  // Child line
  assign child_valid = compare_valid && !last;
  assign child_context = compare_context;
  assign child_level = level + 1'b1;
  assign child_bank = slot_bank;
  assign child_row = slot_row;

  // Line result
  assign result_valid = compare_valid && last;
  assign result_context = compare_context;
  assign result_hop = slot_value;
  assign result_tag = tag;

endmodule

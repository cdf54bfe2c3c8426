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
  input  logic [RETURN_WIDTH-1:0] line_data,

  // Child line
  output logic                    child_valid,
  output logic [CONTEXT_BITS-1:0] child_context,
  output logic [LEVEL_BITS-1:0]   child_level,
  output logic [BANK_BITS-1:0]    child_bank,
  output logic [LINE_BITS-1:0]    child_line,

  // Line result
  output logic                    result_valid,
  output logic [CONTEXT_BITS-1:0] result_context,
  output logic [HOP_BITS-1:0]     result_hop,
  output logic [TAG_BITS-1:0]     result_tag
);

  localparam int FLIGHT = 3;
  localparam int GROUPS = (LINE_BITS + BANK_BITS - 1) / BANK_BITS;
  localparam int WIDE_BITS = GROUPS * BANK_BITS;
  localparam int CHUNKS = KEY_BITS / 4;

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
  logic [WIDE_BITS-1:0]                  root_wide;
  logic [FIELDS-1:0][GROUPS-1:0][BANK_BITS:0]   group_sum;
  logic [FIELDS-1:0][GROUPS-1:0][BANK_BITS-1:0] group_step;
  logic [FIELDS-1:0][GROUPS-1:0]         group_carry;
  logic [FIELDS-1:0][GROUPS-1:0]         group_full;
  logic [FIELDS-1:0][LINE_BITS-1:0]      candidate;
  logic [FIELDS-1:0][BANK_BITS-1:0]      candidate_bank;
  logic [FIELDS-1:1]                     at_most_key;
  logic [FIELDS-1:0]                     slot;
  logic [VALUE_BITS-1:0]                 slot_value;
  logic [BANK_BITS-1:0]                  slot_bank;
  logic [LINE_BITS-1:0]                  slot_line;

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
  // Add in 3-bit groups, one per term of the bank fold. Each group adds without
  // its carry-in, and a carry-in only flips the group's trailing ones, so the
  // bank folds the group sums and the flips of the carried groups and waits for
  // the group carries rather than for a full sum. Bits above the line drop out.
  assign root_wide = WIDE_BITS'(root);

  always_comb begin
    for (int j = 0; j < FIELDS; j++) begin
      logic [WIDE_BITS-1:0] value_wide;
      value[j] = line_data[(j == 0 ? 0 : FIELD_BITS*j - DROPPED_BITS) +: VALUE_BITS];
      value_wide = WIDE_BITS'(value[j]);

      for (int g = 0; g < GROUPS; g++) begin
        group_sum[j][g] = {1'b0, root_wide[BANK_BITS*g +: BANK_BITS]} + {1'b0, value_wide[BANK_BITS*g +: BANK_BITS]};
        group_full[j][g] = &group_sum[j][g][BANK_BITS-1:0];
        group_step[j][g] = {group_sum[j][g][1:0] == 2'b11, group_sum[j][g][0], 1'b1};
      end

      // Group carries by lookahead
      for (int g = 0; g < GROUPS; g++) begin
        group_carry[j][g] = 1'b0;
        for (int k = 0; k < g; k++) begin
          logic through;
          through = group_sum[j][k][BANK_BITS];
          for (int m = k + 1; m < g; m++) begin
            through = through && group_full[j][m];
          end
          group_carry[j][g] = group_carry[j][g] || through;
        end
      end

      // Line and bank of the field
      candidate_bank[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        logic [BANK_BITS-1:0] group_line;
        group_line = group_sum[j][g][BANK_BITS-1:0] ^ (group_step[j][g] & {BANK_BITS{group_carry[j][g]}});
        for (int b = 0; b < BANK_BITS; b++) begin
          if (BANK_BITS * g + b < LINE_BITS) begin
            candidate[j][BANK_BITS*g+b] = group_line[b];
            candidate_bank[j][b] = candidate_bank[j][b] ^ group_sum[j][g][b]
                                   ^ (group_step[j][g][b] && group_carry[j][g]);
          end
        end
      end
    end
  end

  // Bounds of fields 1 to 7 against the key
  // Compare in 4-bit chunks and combine them from the top chunk down, so that
  // synthesis starts from a tree rather than a 20-bit ripple.
  always_comb begin
    for (int j = 1; j < FIELDS; j++) begin
      logic [KEY_BITS-1:0] bound;
      logic [CHUNKS-1:0]   chunk_less;
      logic [CHUNKS-1:0]   chunk_equal;
      bound = line_data[FIELD_BITS*j - DROPPED_BITS + VALUE_BITS +: KEY_BITS];
      for (int k = 0; k < CHUNKS; k++) begin
        chunk_less[k] = bound[4*k +: 4] < key[4*k +: 4];
        chunk_equal[k] = bound[4*k +: 4] == key[4*k +: 4];
      end
      at_most_key[j] = &chunk_equal;
      for (int k = 0; k < CHUNKS; k++) begin
        logic decides;
        decides = chunk_less[k];
        for (int m = k + 1; m < CHUNKS; m++) begin
          decides = decides && chunk_equal[m];
        end
        at_most_key[j] = at_most_key[j] || decides;
      end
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
    slot_line = '0;
    for (int j = 0; j < FIELDS; j++) begin
      slot_value = slot_value | (value[j] & {VALUE_BITS{slot[j]}});
      slot_bank = slot_bank | (candidate_bank[j] & {BANK_BITS{slot[j]}});
      slot_line = slot_line | (candidate[j] & {LINE_BITS{slot[j]}});
    end
  end

  // Child line
  assign child_valid = compare_valid && !last;
  assign child_context = compare_context;
  assign child_level = level + 1'b1;
  assign child_bank = slot_bank;
  assign child_line = slot_line;

  // Line result
  assign result_valid = compare_valid && last;
  assign result_context = compare_context;
  assign result_hop = slot_value;
  assign result_tag = tag;

endmodule

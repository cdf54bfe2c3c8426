// Issue scheduler and request register

module lpm_issue
  import lpm_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  // Allocation port
  output logic                                bank_req_valid,
  output logic [BANK_BITS-1:0]                bank_req_bank,
  output logic [ROW_BITS-1:0]                 bank_req_row,
  input  logic                                bank_grant,

  // Granted request
  output logic                                granted,
  output logic [CONTEXT_BITS-1:0]             request_context,

  // Current rows of the contexts
  input  logic [CONTEXTS-1:0][ROW_BITS-1:0]   current_row,

  // Table ready
  input  logic                                table_ready,
  input  logic [CONTEXT_BITS-1:0]             table_context,
  input  logic [BANK_BITS-1:0]                table_bank,
  input  logic [ROW_BITS-1:0]                 table_row,

  // Comparator ready
  input  logic                                compare_ready,
  input  logic [CONTEXT_BITS-1:0]             compare_context,
  input  logic [BANK_BITS-1:0]                compare_bank,
  input  logic [LINE_BITS-1:0]                compare_line
);

  logic [BANKS-1:0][CONTEXTS-1:0]     vector;
  logic [BANKS-1:0][CONTEXTS-1:0]     waiting;
  logic [CONTEXTS-1:0]                held_context;
  logic [LINE_BITS-1:0]               held_line;
  logic [BANKS-1:0]                   held_bank;
  logic [ROW_BITS-1:0]                compare_row;
  logic                               loaded_last;
  logic                               loaded_valid;
  logic [BANK_BITS-1:0]               loaded_bank;
  logic                               moved;
  logic [CONTEXTS-1:0]                loaded_select;
  logic [CONTEXTS-1:0]                loaded_after;
  logic [BANKS-1:0]                   loaded_bank_after;
  logic [BANKS-1:0]                   loaded_bank_last;
  logic [CONTEXTS-1:0]                leaving;
  logic [BANKS-1:0]                   after_bank;
  logic [BANKS-1:0]                   bank_pointer;
  logic [BANKS-1:0][CONTEXTS-1:0]     bank_after_context;
  logic [BANKS-1:0][CONTEXTS-1:0]     pointer;
  logic [BANKS-1:0]                   bank_waiting;
  logic                               any_waiting;
  logic [BANKS-1:0]                   bank_select;
  logic [BANK_BITS-1:0]               next_bank;
  logic [BANKS-1:0][CONTEXTS-1:0]     bank_pick;
  logic [BANKS-1:0][CONTEXT_BITS-1:0] bank_pick_index;
  logic [CONTEXTS-1:0]                next_select;
  logic [CONTEXT_BITS-1:0]            next_context;
  logic [ROW_BITS-1:0]                next_row;
  logic [BANKS-1:0][CONTEXTS-1:0]     bank_pick_after;
  logic [CONTEXTS-1:0]                next_after;
  logic                               other_valid;
  logic [BANK_BITS-1:0]               other_bank;
  logic [ROW_BITS-1:0]                other_row;
  logic [CONTEXT_BITS-1:0]            other_context;
  logic [CONTEXTS-1:0]                other_select;
  logic [CONTEXTS-1:0]                other_after;
  logic [CONTEXTS-1:0]                compare_select;
  logic [CONTEXTS-1:0]                compare_after;
  logic                               direct_compare;
  (* keep *) logic                    empty;
  (* keep *) logic                    update;
  (* keep *) logic                    candidate_valid;
  (* keep *) logic [BANK_BITS-1:0]    candidate_bank;
  (* keep *) logic [ROW_BITS-1:0]     candidate_row;
  (* keep *) logic [CONTEXT_BITS-1:0] candidate_context;
  logic [CONTEXTS-1:0]                candidate_select;
  logic [CONTEXTS-1:0]                candidate_after;
  logic [CONTEXTS-1:0]                table_entry;
  logic [BANKS-1:0][CONTEXTS-1:0]     entering;

  // Apply the last load one edge late
  // The grant arrives late in the cycle, so it only selects the request register
  // and sets loaded_last. The other effects of a load (its context leaving the
  // vectors, the bank and context pointers) are registered from the candidate at
  // every edge and applied through moved during the next cycle.
  assign moved = loaded_last && loaded_valid;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      leaving[c] = moved && loaded_select[c];
    end
  end

  // Ready vectors, with the held child in its bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        waiting[b][c] = (vector[b][c] || (held_bank[b] && held_context[c])) && !leaving[c];
      end
      bank_waiting[b] = |waiting[b];
    end
  end

  assign any_waiting = |bank_waiting;

  // Bank of the last load
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      loaded_bank_last[b] = moved && loaded_bank == BANK_BITS'(b);
      loaded_bank_after[b] = BANK_BITS'(b) > loaded_bank;
    end
  end

  // Bank pointer
  assign bank_pointer = moved ? loaded_bank_after : after_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_bank <= '0;
    end else begin
      after_bank <= bank_pointer;
    end
  end

  // Next bank after the last one loaded
  lpm_round_robin #(.WIDTH(BANKS)) u_bank_order (
    .request    (bank_waiting),
    .after_last (bank_pointer),
    .grant      (bank_select),
    .index      (next_bank)
  );

  // Context pointer of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pointer[b] = loaded_bank_last[b] ? loaded_after : bank_after_context[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_after_context <= '0;
    end else begin
      bank_after_context <= pointer;
    end
  end

  // Next context of every bank after its last one loaded, in parallel
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lpm_round_robin #(.WIDTH(CONTEXTS)) u_context_order (
      .request    (waiting[b]),
      .after_last (pointer[b]),
      .grant      (bank_pick[b]),
      .index      (bank_pick_index[b])
    );
  end

  // Positions after each bank's pick, for the next pointer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        bank_pick_after[b][c] = CONTEXT_BITS'(c) > bank_pick_index[b];
      end
    end
  end

  // Take the chosen bank's context
  always_comb begin
    next_select = '0;
    next_context = '0;
    next_after = '0;
    for (int b = 0; b < BANKS; b++) begin
      next_select = next_select | (bank_pick[b] & {CONTEXTS{bank_select[b]}});
      next_context = next_context | (bank_pick_index[b] & {CONTEXT_BITS{bank_select[b]}});
      next_after = next_after | (bank_pick_after[b] & {CONTEXTS{bank_select[b]}});
    end
  end

  // Row of the next context
  always_comb begin
    next_row = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      next_row = next_row | (current_row[c] & {ROW_BITS{next_select[c]}});
    end
  end

  // Decode the direct loads
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      compare_select[c] = compare_context == CONTEXT_BITS'(c);
      compare_after[c] = CONTEXT_BITS'(c) > compare_context;
      table_entry[c] = table_ready && table_context == CONTEXT_BITS'(c);
    end
  end

  // Waiting context, else the table's, cleared in reset
  assign other_valid = reset_n && (any_waiting || table_ready);

  always_comb begin
    if (!reset_n) begin
      other_bank = '0;
      other_row = '0;
      other_context = '0;
      other_select = '0;
      other_after = '0;
    end else if (any_waiting) begin
      other_bank = next_bank;
      other_row = next_row;
      other_context = next_context;
      other_select = next_select;
      other_after = next_after;
    end else begin
      other_bank = table_bank;
      other_row = table_row;
      other_context = table_context;
      other_select = table_entry;
      for (int c = 0; c < CONTEXTS; c++) begin
        other_after[c] = CONTEXT_BITS'(c) > table_context;
      end
    end
  end

  // Candidate for the next load, the late comparator data entering last
  // Reset only steers the select, so the child line meets one 2:1 select here.
  assign compare_row = compare_line[LINE_BITS-1:3];
  assign direct_compare = reset_n && !any_waiting && compare_ready;

  always_comb begin
    if (direct_compare) begin
      candidate_valid = 1'b1;
      candidate_bank = compare_bank;
      candidate_row = compare_row;
      candidate_context = compare_context;
    end else begin
      candidate_valid = other_valid;
      candidate_bank = other_bank;
      candidate_row = other_row;
      candidate_context = other_context;
    end
  end

  assign candidate_select = direct_compare ? compare_select : other_select;
  assign candidate_after = direct_compare ? compare_after : other_after;

  // Request register
  // The select and the candidate are kept as nets, so that synthesis leaves the
  // late grant one OR gate and the register's 2:1 select. Reset loads the
  // candidate, which is 0 then.
  assign empty = !bank_req_valid || !reset_n;
  assign update = bank_grant || empty;
  assign granted = bank_req_valid && bank_grant;

  always_ff @(posedge clk) begin
    if (update) begin
      bank_req_valid <= candidate_valid;
      bank_req_bank <= candidate_bank;
      bank_req_row <= candidate_row;
      request_context <= candidate_context;
    end
  end

  // Register the candidate at every edge
  always_ff @(posedge clk) begin
    loaded_last <= update;
    loaded_valid <= candidate_valid;
    loaded_bank <= candidate_bank;
    loaded_select <= candidate_select;
    loaded_after <= candidate_after;
  end

  // Hold every child for a cycle
  // Its bank arrives too late to fan out to the vectors, so it enters them one edge
  // later and counts as waiting through the held selects until then. The line is
  // held rather than its bank, and folded after the edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_context <= '0;
    end else begin
      held_context <= compare_select & {CONTEXTS{compare_ready}};
    end
  end

  always_ff @(posedge clk) begin
    held_line <= compare_line;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      held_bank[b] = line_bank(held_line) == BANK_BITS'(b);
    end
  end

  // Enter every table ready, including one loaded directly
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entering[b] = table_entry & {CONTEXTS{table_bank == BANK_BITS'(b)}};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vector <= '0;
    end else begin
      vector <= waiting | entering;
    end
  end

endmodule

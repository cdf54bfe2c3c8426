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
  input  logic [ROW_BITS-1:0]                 compare_row
);

  logic [BANKS-1:0][CONTEXTS-1:0]     vector;
  logic [BANKS-1:0][CONTEXTS-1:0]     waiting;
  logic [CONTEXTS-1:0]                held_context;
  logic [BANKS-1:0]                   held_bank;
  logic [BANKS-1:0]                   after_bank;
  logic [CONTEXTS-1:0]                after_context;
  logic [BANKS-1:0]                   last_bank;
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
  logic [BANKS-1:0]                   other_bank_after;
  logic [CONTEXTS-1:0]                other_after;
  logic [BANKS-1:0]                   compare_bank_after;
  logic [CONTEXTS-1:0]                compare_after;
  logic                               load;
  logic                               direct_compare;
  logic                               take_compare;
  logic                               update;
  logic                               loaded_valid;
  logic [BANK_BITS-1:0]               loaded_bank;
  logic [ROW_BITS-1:0]                loaded_row;
  logic [CONTEXT_BITS-1:0]            loaded_context;
  logic [BANKS-1:0]                   loaded_bank_after;
  logic [CONTEXTS-1:0]                loaded_after;
  logic [CONTEXTS-1:0]                table_entry;
  logic [BANKS-1:0][CONTEXTS-1:0]     vector_after_load;
  logic [BANKS-1:0][CONTEXTS-1:0]     vector_after_hold;

  // Ready vectors, with the held child in its bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        waiting[b][c] = vector[b][c] || (held_bank[b] && held_context[c]);
      end
      bank_waiting[b] = |waiting[b];
    end
  end

  assign any_waiting = |bank_waiting;

  // Next bank after the last one loaded
  lpm_round_robin #(.WIDTH(BANKS)) u_bank_order (
    .request    (bank_waiting),
    .after_last (after_bank),
    .grant      (bank_select),
    .index      (next_bank)
  );

  // Bank of the last load, from its pointer mask
  always_comb begin
    for (int b = 0; b < BANKS - 1; b++) begin
      last_bank[b] = !after_bank[b] && after_bank[b+1];
    end
    last_bank[BANKS-1] = !after_bank[BANKS-1];
  end

  // Context pointer of each bank
  // The bank of a direct load arrives too late to enable its pointer, so the
  // pointers follow the last load one edge later and that bank reads it here.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pointer[b] = last_bank[b] ? after_context : bank_after_context[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        bank_after_context[b] <= '0;
      end else if (last_bank[b]) begin
        bank_after_context[b] <= after_context;
      end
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

  // Pointer masks of the direct loads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      compare_bank_after[b] = BANK_BITS'(b) > compare_bank;
      other_bank_after[b] = BANK_BITS'(b) > other_bank;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      compare_after[c] = CONTEXT_BITS'(c) > compare_context;
    end
  end

  // Waiting context, else the table's
  assign other_valid = any_waiting || table_ready;

  always_comb begin
    if (any_waiting) begin
      other_bank = next_bank;
      other_row = next_row;
      other_context = next_context;
      other_after = next_after;
    end else begin
      other_bank = table_bank;
      other_row = table_row;
      other_context = table_context;
      for (int c = 0; c < CONTEXTS; c++) begin
        other_after[c] = CONTEXT_BITS'(c) > table_context;
      end
    end
  end

  // Load when empty or granted
  assign load = !bank_req_valid || bank_grant;
  assign granted = bank_req_valid && bank_grant;
  assign direct_compare = !any_waiting && compare_ready;
  assign take_compare = load && direct_compare;

  // Loaded state, the late comparator data entering last
  always_comb begin
    if (!reset_n) begin
      loaded_valid = 1'b0;
      loaded_bank = '0;
      loaded_row = '0;
      loaded_context = '0;
      loaded_bank_after = '0;
      loaded_after = '0;
    end else if (direct_compare) begin
      loaded_valid = 1'b1;
      loaded_bank = compare_bank;
      loaded_row = compare_row;
      loaded_context = compare_context;
      loaded_bank_after = compare_bank_after;
      loaded_after = compare_after;
    end else begin
      loaded_valid = other_valid;
      loaded_bank = other_bank;
      loaded_row = other_row;
      loaded_context = other_context;
      loaded_bank_after = other_valid ? other_bank_after : after_bank;
      loaded_after = other_valid ? other_after : after_context;
    end
  end

  // Request register and pointers
  // The grant arrives late, so it is kept as the final select. Reset forces a load
  // of the reset values instead of gating each register.
  assign update = load || !reset_n;

  always_ff @(posedge clk) begin
    if (update) begin
      bank_req_valid <= loaded_valid;
      bank_req_bank <= loaded_bank;
      bank_req_row <= loaded_row;
      request_context <= loaded_context;
      after_bank <= loaded_bank_after;
      after_context <= loaded_after;
    end
  end

  // Hold a child that is not loaded directly
  // Its bank arrives too late to fan out to the vectors, so it enters them one edge
  // later and counts as waiting through the held selects until then.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!reset_n) begin
        held_context[c] <= 1'b0;
      end else begin
        held_context[c] <= compare_ready && !take_compare && compare_context == CONTEXT_BITS'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      held_bank[b] <= compare_bank == BANK_BITS'(b);
    end
  end

  // Vectors after a load and while the request is kept
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      table_entry[c] = table_ready && table_context == CONTEXT_BITS'(c);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (any_waiting) begin
        vector_after_load[b] = (waiting[b] & ~next_select) | (table_entry & {CONTEXTS{table_bank == BANK_BITS'(b)}});
      end else if (compare_ready) begin
        vector_after_load[b] = table_entry & {CONTEXTS{table_bank == BANK_BITS'(b)}};
      end else begin
        vector_after_load[b] = '0;
      end
      vector_after_hold[b] = waiting[b] | (table_entry & {CONTEXTS{table_bank == BANK_BITS'(b)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vector <= '0;
    end else begin
      vector <= load ? vector_after_load : vector_after_hold;
    end
  end

endmodule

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

  // Current lines of the contexts
  input  logic [CONTEXTS-1:0][BANK_BITS-1:0]  current_bank,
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

  logic [CONTEXTS-1:0]                waiting;
  logic [BANK_BITS-1:0]               last_bank;
  logic [CONTEXT_BITS-1:0]            last_context;
  logic [BANKS-1:0][CONTEXTS-1:0]     bank_vector;
  logic [BANKS-1:0]                   bank_waiting;
  logic                               any_waiting;
  logic [BANKS-1:0]                   next_bank_select;
  logic [BANK_BITS-1:0]               next_bank;
  logic [CONTEXTS-1:0]                candidates;
  logic [CONTEXTS-1:0]                next_select;
  logic [CONTEXT_BITS-1:0]            next_context;
  logic [ROW_BITS-1:0]                next_row;
  logic                               load;
  logic                               take_vector;
  logic                               take_compare;
  logic                               take_table;
  logic [CONTEXTS-1:0]                compare_entry;
  logic [CONTEXTS-1:0]                table_entry;

  // Ready vectors, one per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        bank_vector[b][c] = waiting[c] && current_bank[c] == BANK_BITS'(b);
      end
      bank_waiting[b] = |bank_vector[b];
    end
  end

  assign any_waiting = |waiting;

  // Next bank after the last one loaded
  lpm_round_robin #(.WIDTH(BANKS)) u_bank_order (
    .request (bank_waiting),
    .last    (last_bank),
    .grant   (next_bank_select),
    .index   (next_bank)
  );

  // Next context of that bank after the last one loaded
  always_comb begin
    candidates = '0;
    for (int b = 0; b < BANKS; b++) begin
      candidates = candidates | (bank_vector[b] & {CONTEXTS{next_bank_select[b]}});
    end
  end

  lpm_round_robin #(.WIDTH(CONTEXTS)) u_context_order (
    .request (candidates),
    .last    (last_context),
    .grant   (next_select),
    .index   (next_context)
  );

  // Row of the next context
  always_comb begin
    next_row = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      next_row = next_row | (current_row[c] & {ROW_BITS{next_select[c]}});
    end
  end

  // Load when empty or granted; the grant only selects
  assign load = !bank_req_valid || bank_grant;
  assign take_vector = load && any_waiting;
  assign take_compare = load && !any_waiting && compare_ready;
  assign take_table = load && !any_waiting && !compare_ready && table_ready;
  assign granted = bank_req_valid && bank_grant;

  // Request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_req_valid <= 1'b0;
      last_bank <= BANK_BITS'(BANKS - 1);
      last_context <= CONTEXT_BITS'(CONTEXTS - 1);
    end else if (load) begin
      bank_req_valid <= any_waiting || compare_ready || table_ready;
      if (any_waiting) begin
        last_bank <= next_bank;
        last_context <= next_context;
      end else if (compare_ready) begin
        last_bank <= compare_bank;
        last_context <= compare_context;
      end else if (table_ready) begin
        last_bank <= table_bank;
        last_context <= table_context;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_req_bank <= '0;
      bank_req_row <= '0;
    end else if (load) begin
      if (any_waiting) begin
        bank_req_bank <= next_bank;
        bank_req_row <= next_row;
      end else if (compare_ready) begin
        bank_req_bank <= compare_bank;
        bank_req_row <= compare_row;
      end else if (table_ready) begin
        bank_req_bank <= table_bank;
        bank_req_row <= table_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (any_waiting) begin
        request_context <= next_context;
      end else if (compare_ready) begin
        request_context <= compare_context;
      end else if (table_ready) begin
        request_context <= table_context;
      end
    end
  end

  // Ready contexts not loaded directly enter their vectors
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      compare_entry[c] = compare_ready && !take_compare && compare_context == CONTEXT_BITS'(c);
      table_entry[c] = table_ready && !take_table && table_context == CONTEXT_BITS'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~(next_select & {CONTEXTS{take_vector}})) | compare_entry | table_entry;
    end
  end

endmodule

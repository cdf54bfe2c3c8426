// Lookup contexts

module lpm_context_file
  import lpm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // Contexts free for the next transfer
  output logic [CONTEXTS-1:0]                   free_contexts,

  // Entry decode, one edge after the transfer
  input  logic                                  fill_valid,
  input  logic                                  fill_chunk,
  input  logic [CONTEXT_BITS-1:0]               fill_context,
  input  logic [KEY_BITS-1:0]                   fill_key,
  input  logic [TAG_BITS-1:0]                   fill_tag,
  input  logic [LINE_BITS-1:0]                  fill_root,
  input  logic [LEVEL_BITS-1:0]                 fill_last_level,
  input  logic [ROW_BITS-1:0]                   fill_row,

  // Child line from the compare
  input  logic                                  child_valid,
  input  logic [CONTEXT_BITS-1:0]               child_context,
  input  logic [LEVEL_BITS-1:0]                 child_level,
  input  logic [ROW_BITS-1:0]                   child_row,

  // Result loaded into the result register
  input  logic                                  free_valid,
  input  logic [CONTEXT_BITS-1:0]               free_context,

  // Table write and drain
  input  logic                                  table_write,
  output logic                                  drain_busy,

  // Current rows for the issue scheduler
  output logic [CONTEXTS-1:0][ROW_BITS-1:0]     current_row,

  // Read port of the compare
  input  logic [CONTEXT_BITS-1:0]               compare_read,
  output logic [KEY_BITS-1:0]                   compare_key,
  output logic [TAG_BITS-1:0]                   compare_tag,
  output logic [LINE_BITS-1:0]                  compare_root,
  output logic [LEVEL_BITS-1:0]                 compare_level,
  output logic                                  compare_last,

  // Read port of the result queue
  input  logic [CONTEXT_BITS-1:0]               result_read,
  output logic [TAG_BITS-1:0]                   result_tag
);

  logic [CONTEXTS-1:0]                  in_use;
  logic [CONTEXTS-1:0]                  pending;
  logic [CONTEXTS-1:0]                  taken;
  logic [CONTEXTS-1:0]                  old;
  logic [CONTEXTS-1:0]                  freed;
  logic [CONTEXTS-1:0][KEY_BITS-1:0]    key;
  logic [CONTEXTS-1:0][TAG_BITS-1:0]    tag;
  logic [CONTEXTS-1:0][LINE_BITS-1:0]   root;
  logic [CONTEXTS-1:0][LEVEL_BITS-1:0]  last_level;
  logic [CONTEXTS-1:0][LEVEL_BITS-1:0]  level;
  logic [CONTEXTS-1:0][ROW_BITS-1:0]    stored_row;
  logic                                 child_held;
  logic [CONTEXT_BITS-1:0]              held_context;
  logic [ROW_BITS-1:0]                  held_row;
  logic [CONTEXTS-1:0]                  held_here;
  logic [CONTEXTS-1:0]                  fill_clk;
  logic [CONTEXTS-1:0]                  row_clk;

  // Context freed at this edge, and the one in the input register
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      freed[c] = free_valid && free_context == CONTEXT_BITS'(c);
      pending[c] = fill_valid && fill_context == CONTEXT_BITS'(c);
    end
  end

  // Use and old flags
  // The transfer's context enters in_use one edge late, from the input register,
  // and counts as taken through pending until then. A table result can free it
  // at that same edge, so the free clears it after the set.
  assign taken = in_use | pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_use <= '0;
      old <= '0;
    end else begin
      in_use <= taken & ~freed;
      old <= (old | {CONTEXTS{table_write}}) & taken & ~freed;
    end
  end

  assign free_contexts = ~taken;

  // Drain report
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_busy <= 1'b0;
    end else begin
      drain_busy <= |old;
    end
  end

  // Fields written at the entry decode
  // The chunk flag comes from the table SRAM late in the cycle, so the gate
  // opens on every fill. Root and last level of a fill that the table answers
  // are written too, and no compare reads them.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_fill
    lpm_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (pending[c]),
      .scan_en   (scan_en),
      .gated_clk (fill_clk[c])
    );

    always_ff @(posedge fill_clk[c]) begin
      key[c] <= fill_key;
      tag[c] <= fill_tag;
      root[c] <= fill_root;
      last_level[c] <= fill_last_level;
    end
  end

  // Level, written at the entry decode and the compare
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (fill_valid && fill_chunk && fill_context == CONTEXT_BITS'(c)) begin
        level[c] <= '0;
      end else if (child_valid && child_context == CONTEXT_BITS'(c)) begin
        level[c] <= child_level;
      end
    end
  end

  // Hold the child row for one edge
  // The row arrives too late in the cycle to fan out to every context, so it is
  // written one edge later and read through the bypass below until then.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      child_held <= 1'b0;
    end else begin
      child_held <= child_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_context <= child_context;
    held_row <= child_row;
  end

  // Current rows
  // A fill's context is free, so it never holds a child row at the same edge.
  // The fill writes the row even when the table answers, as above.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      held_here[c] = child_held && held_context == CONTEXT_BITS'(c);
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_row
    lpm_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (pending[c] || held_here[c]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[c])
    );

    always_ff @(posedge row_clk[c]) begin
      stored_row[c] <= pending[c] ? fill_row : held_row;
    end
  end

  // Bypass the held child row
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      current_row[c] = held_here[c] ? held_row : stored_row[c];
    end
  end

  // Read ports
  // Selected by compare rather than by index, so that an index past the last
  // context reads 0 when CONTEXTS is not a power of two.
  always_comb begin
    compare_key = '0;
    compare_tag = '0;
    compare_root = '0;
    compare_level = '0;
    compare_last = 1'b0;
    result_tag = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (compare_read == CONTEXT_BITS'(c)) begin
        compare_key = key[c];
        compare_tag = tag[c];
        compare_root = root[c];
        compare_level = level[c];
        compare_last = level[c] == last_level[c];
      end

      if (result_read == CONTEXT_BITS'(c)) begin
        result_tag = tag[c];
      end
    end
  end

endmodule

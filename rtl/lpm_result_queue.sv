// Result queue and result register

module lpm_result_queue
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // Line result of the compare
  input  logic                    line_valid,
  input  logic [CONTEXT_BITS-1:0] line_context,
  input  logic [HOP_BITS-1:0]     line_hop,
  input  logic [TAG_BITS-1:0]     line_tag,

  // Table result of the entry decode
  input  logic                    table_valid,
  input  logic [CONTEXT_BITS-1:0] table_context,
  input  logic [HOP_BITS-1:0]     table_hop,
  input  logic [TAG_BITS-1:0]     table_tag,

  // Tag of the head's context
  output logic [CONTEXT_BITS-1:0] head_context,
  input  logic [TAG_BITS-1:0]     head_tag,

  // Result register
  output logic                    lookup_rsp_valid,
  output logic [HOP_BITS-1:0]     lookup_rsp_hop,
  output logic [TAG_BITS-1:0]     lookup_rsp_tag,

  // Context freed at this edge
  output logic                    free_valid,
  output logic [CONTEXT_BITS-1:0] free_context
);

  localparam int COUNT_BITS = $clog2(CONTEXTS + 1);

  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] entry_context;
  logic [CONTEXTS-1:0][HOP_BITS-1:0]     entry_hop;
  logic [CONTEXT_BITS-1:0]               write_pointer;
  logic [CONTEXT_BITS-1:0]               write_next;
  logic [CONTEXT_BITS-1:0]               read_pointer;
  logic [COUNT_BITS-1:0]                 count;
  logic                                  queued;
  logic [HOP_BITS-1:0]                   head_hop;
  logic                                  push_line;
  logic                                  push_table;
  logic                                  push_first;
  logic                                  push_second;
  logic [CONTEXT_BITS-1:0]               first_context;
  logic [HOP_BITS-1:0]                   first_hop;
  logic [1:0]                            held;
  logic [1:0][CONTEXT_BITS-1:0]          held_entry;
  logic [1:0][CONTEXT_BITS-1:0]          held_context;
  logic [1:0][HOP_BITS-1:0]              held_hop;
  logic [CONTEXTS-1:0][1:0]              held_here;
  logic [CONTEXTS-1:0]                   entry_clk;

  // Next entry, wrapping at the queue size
  function automatic logic [CONTEXT_BITS-1:0] following(input logic [CONTEXT_BITS-1:0] pointer);
    following = (pointer == CONTEXT_BITS'(CONTEXTS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign queued = count != '0;

  // Results that the result register does not take
  assign push_line = line_valid && queued;
  assign push_table = table_valid && (queued || line_valid);
  assign push_first = push_line || push_table;
  assign push_second = push_line && push_table;
  assign first_context = push_line ? line_context : table_context;
  assign first_hop = push_line ? line_hop : table_hop;
  assign write_next = following(write_pointer);

  // Hold the pushes for one edge
  // The line result arrives too late to fan out to every entry, so pushes are
  // written one edge later and the head reads through the bypass below.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
    end else begin
      held <= {push_second, push_first};
    end
  end

  always_ff @(posedge clk) begin
    held_entry <= {write_next, write_pointer};
    held_context <= {table_context, first_context};
    held_hop <= {table_hop, first_hop};
  end

  // Queue entries, line result ahead of table result
  // The two held pushes always go to different entries.
  always_comb begin
    for (int e = 0; e < CONTEXTS; e++) begin
      for (int h = 0; h < 2; h++) begin
        held_here[e][h] = held[h] && held_entry[h] == CONTEXT_BITS'(e);
      end
    end
  end

  for (genvar e = 0; e < CONTEXTS; e++) begin : g_entry
    lpm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (|held_here[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (held_here[e][1]) begin
        entry_context[e] <= held_context[1];
        entry_hop[e] <= held_hop[1];
      end else begin
        entry_context[e] <= held_context[0];
        entry_hop[e] <= held_hop[0];
      end
    end
  end

  // Head, bypassing the held pushes
  always_comb begin
    head_context = '0;
    head_hop = '0;
    for (int e = 0; e < CONTEXTS; e++) begin
      if (read_pointer == CONTEXT_BITS'(e)) begin
        head_context = entry_context[e];
        head_hop = entry_hop[e];
      end
    end

    for (int h = 0; h < 2; h++) begin
      if (held[h] && held_entry[h] == read_pointer) begin
        head_context = held_context[h];
        head_hop = held_hop[h];
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_second) begin
        write_pointer <= following(write_next);
      end else if (push_first) begin
        write_pointer <= write_next;
      end

      if (queued) begin
        read_pointer <= following(read_pointer);
      end

      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(queued);
    end
  end

  // Result register takes the head, else the line result, else the table result
  assign free_valid = queued || line_valid || table_valid;
  assign free_context = queued ? head_context : (line_valid ? line_context : table_context);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_rsp_valid <= 1'b0;
      lookup_rsp_hop <= '0;
      lookup_rsp_tag <= '0;
    end else if (queued) begin
      lookup_rsp_valid <= 1'b1;
      lookup_rsp_hop <= head_hop;
      lookup_rsp_tag <= head_tag;
    end else if (line_valid) begin
      lookup_rsp_valid <= 1'b1;
      lookup_rsp_hop <= line_hop;
      lookup_rsp_tag <= line_tag;
    end else if (table_valid) begin
      lookup_rsp_valid <= 1'b1;
      lookup_rsp_hop <= table_hop;
      lookup_rsp_tag <= table_tag;
    end else begin
      lookup_rsp_valid <= 1'b0;
      lookup_rsp_hop <= '0;
      lookup_rsp_tag <= '0;
    end
  end

endmodule

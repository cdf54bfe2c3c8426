// Lookup input register and context allocation

module lpm_ingress
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  // The slice's reset port, one edge ahead of reset_n
  input  logic                    rst_n,

  // Lookup request port
  input  logic                    lookup_req_valid,
  input  logic [KEY_BITS-1:0]     lookup_req_key,
  input  logic [TAG_BITS-1:0]     lookup_req_tag,
  output logic                    lookup_req_ready,

  // Table write on the next edge
  input  logic                    table_we,

  // Context state
  input  logic [CONTEXTS-1:0]     free_contexts,
  input  logic                    context_freed,

  // Input register
  output logic                    input_valid,
  output logic [CONTEXT_BITS-1:0] input_context,
  output logic [KEY_BITS-1:0]     input_key,
  output logic [TAG_BITS-1:0]     input_tag
);

  logic [CONTEXT_BITS-1:0] lowest_index;
  logic                    any_free;
  logic                    other_free;
  logic                    ready_after_transfer;
  logic                    ready_after_idle;

  localparam int LEVELS = $clog2(CONTEXTS);

  logic [LEVELS:0][(1<<LEVELS)-1:0] some;
  logic [LEVELS:0][(1<<LEVELS)-1:0] several;

  // Lowest free context
  /* verilator lint_off PINCONNECTEMPTY */
  lpm_priority #(.WIDTH(CONTEXTS)) u_lowest (
    .request (free_contexts),
    .grant   (),
    .index   (lowest_index)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Any and two or more free contexts, by a tree of pairs
  always_comb begin
    some = '0;
    several = '0;
    some[0][CONTEXTS-1:0] = free_contexts;
    for (int l = 1; l <= LEVELS; l++) begin
      for (int i = 0; i < (1 << (LEVELS - l)); i++) begin
        some[l][i] = some[l-1][2*i] || some[l-1][2*i+1];
        several[l][i] = several[l-1][2*i] || several[l-1][2*i+1] || (some[l-1][2*i] && some[l-1][2*i+1]);
      end
    end
  end

  assign any_free = some[LEVELS][0];
  assign other_free = several[LEVELS][0];

  // Ready when a context stays free
  // Both outcomes are formed ahead of the port's valid, which then only selects
  // between them. The transfer's context is marked in use one edge later, from
  // the input register, so the valid fans out to nothing else in this block.
  // rst_n low means that the next edge is the slice's first edge of reset
  // state, so ready is low in the cycle before it and no lookup is transferred
  // at that edge.
  assign ready_after_transfer = reset_n && rst_n && !table_we && (context_freed || other_free);
  assign ready_after_idle = reset_n && rst_n && !table_we && (context_freed || any_free);

  // Ready and the input register's valid
  always_ff @(posedge clk) begin
    if (lookup_req_valid && lookup_req_ready) begin
      lookup_req_ready <= ready_after_transfer;
      input_valid <= reset_n;
    end else begin
      lookup_req_ready <= ready_after_idle;
      input_valid <= 1'b0;
    end
  end

  // Input register fields
  always_ff @(posedge clk) begin
    input_context <= lowest_index;
    input_key <= lookup_req_key;
    input_tag <= lookup_req_tag;
  end

endmodule

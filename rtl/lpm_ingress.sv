// Lookup input register and context allocation

module lpm_ingress
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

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
  output logic                    transfer,
  output logic [CONTEXTS-1:0]     allocate,

  // Input register
  output logic                    input_valid,
  output logic [CONTEXT_BITS-1:0] input_context,
  output logic [KEY_BITS-1:0]     input_key,
  output logic [TAG_BITS-1:0]     input_tag
);

  logic [CONTEXTS-1:0]     lowest_free;
  logic [CONTEXT_BITS-1:0] lowest_index;
  logic                    any_free;
  logic                    other_free;

  localparam int LEVELS = $clog2(CONTEXTS);

  logic [LEVELS:0][(1<<LEVELS)-1:0] some;
  logic [LEVELS:0][(1<<LEVELS)-1:0] several;

  // Lowest free context
  lpm_priority #(.WIDTH(CONTEXTS)) u_lowest (
    .request (free_contexts),
    .grant   (lowest_free),
    .index   (lowest_index)
  );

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
  assign transfer = lookup_req_valid & lookup_req_ready;
  assign allocate = transfer ? lowest_free : '0;

  // Ready when a context stays free
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_req_ready <= 1'b0;
    end else begin
      lookup_req_ready <= !table_we && (context_freed || other_free || (any_free && !transfer));
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    input_context <= lowest_index;
    input_key <= lookup_req_key;
    input_tag <= lookup_req_tag;
  end

endmodule

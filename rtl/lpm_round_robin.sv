// Round-robin pick after a pointer

module lpm_round_robin #(
  parameter int WIDTH = 8,
  localparam int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [WIDTH-1:0]      after_last,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0]      grant_after;
  logic [INDEX_BITS-1:0] index_after;
  logic                  any_after;
  logic [WIDTH-1:0]      grant_first;
  logic [INDEX_BITS-1:0] index_first;

  lpm_priority #(.WIDTH(WIDTH)) u_after (
    .request (request & after_last),
    .grant   (grant_after),
    .index   (index_after)
  );

  lpm_priority #(.WIDTH(WIDTH)) u_first (
    .request (request),
    .grant   (grant_first),
    .index   (index_first)
  );

  // Wrap to the lowest when nothing follows the pointer
  assign any_after = |(request & after_last);
  assign grant = any_after ? grant_after : grant_first;
  assign index = any_after ? index_after : index_first;

endmodule

// Lowest-first priority encoder

module lpm_priority #(
  parameter int WIDTH = 8,
  localparam int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] prefix;

  // Prefix OR in log depth
  always_comb begin
    prefix = request;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
  end

  assign grant = request & ~(prefix << 1);

  // Encode the grant
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (INDEX_BITS'(i) & {INDEX_BITS{grant[i]}});
    end
  end

endmodule

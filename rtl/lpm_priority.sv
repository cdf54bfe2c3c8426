// Lowest-first priority encoder

module lpm_priority #(
  parameter int WIDTH = 8,
  localparam int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUP = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic [GROUPS*GROUP-1:0] padded;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS*GROUP-1:0] first_in_group;

  assign padded = {{(GROUPS*GROUP-WIDTH){1'b0}}, request};

  // First request of each group of eight, and the first group
  always_comb begin
    logic seen;
    for (int g = 0; g < GROUPS; g++) begin
      seen = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        first_in_group[g*GROUP+i] = padded[g*GROUP+i] && !seen;
        seen = seen || padded[g*GROUP+i];
      end
      group_any[g] = seen;
    end

    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] && !seen;
      seen = seen || group_any[g];
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = first_in_group[i] && group_first[i/GROUP];
    end
  end

  // Encode the grant
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (INDEX_BITS'(i) & {INDEX_BITS{grant[i]}});
    end
  end

endmodule

// Lookup engine constants

package lpm_pkg;

  // Sizing parameter, 16 to 96
  localparam int CONTEXTS = 60;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  localparam int SLICES = 8;
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = SLICES * SCAN_CHAINS + 3;

  localparam int ADDR_BITS = 32;
  localparam int TAG_BITS = 10;
  localparam int HOP_BITS = 12;
  localparam int KEY_BITS = 20;
  localparam int LINE_BITS = 14;
  localparam int ROW_BITS = 11;
  localparam int LEVEL_BITS = 2;
  localparam int WORD_INDEX_BITS = 10;
  localparam int LINE_WIDTH = 256;
  localparam int FIELDS = 8;
  localparam int FIELD_BITS = 32;
  localparam int VALUE_BITS = 12;

  // Returned line, without field 0's lower bound (line bits 31:12)
  localparam int DROPPED_BITS = FIELD_BITS - VALUE_BITS;
  localparam int RETURN_WIDTH = LINE_WIDTH - DROPPED_BITS;

  // Clock gate clones (doc/spec.rst, Clock structure). A wide gated register
  // group is split over clones of its gate, which share the group's enable and
  // each clock a contiguous run of at most GATE_CLONE_BITS registers, so that
  // no gate drives its registers through more than one level of clock buffers.
  localparam int GATE_CLONE_BITS = 30;
  // Bank read data register of a slice and each slice's crossbar line register
  localparam int RETURN_CLONES = (RETURN_WIDTH + GATE_CLONE_BITS - 1) / GATE_CLONE_BITS;
  // Update engine's copy of the line data; its command fields have one more gate
  localparam int COPY_DATA_CLONES = (LINE_WIDTH + GATE_CLONE_BITS - 1) / GATE_CLONE_BITS;

  // Bank of a global line
  function automatic logic [2:0] line_bank(input logic [LINE_BITS-1:0] line);
    line_bank = line[2:0] ^ line[5:3] ^ line[8:6] ^ line[11:9] ^ {1'b0, line[13:12]};
  endfunction

  // Returned bits of a line
  function automatic logic [RETURN_WIDTH-1:0] line_return(input logic [LINE_WIDTH-1:0] line);
    line_return = {line[LINE_WIDTH-1:FIELD_BITS], line[VALUE_BITS-1:0]};
  endfunction

endpackage

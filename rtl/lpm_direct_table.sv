// Direct table with its write register and entry decode

module lpm_direct_table
  import lpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // Lookup port, address bits 31:20
  input  logic                       lookup_req_valid,
  input  logic                       lookup_req_ready,
  input  logic [11:0]                lookup_index,

  // Table write from the update engine
  input  logic                       table_we,
  input  logic [WORD_INDEX_BITS-1:0] table_word,
  input  logic [127:0]               update_wdata,
  output logic                       table_write,

  // Entry decode, valid with the input register
  input  logic                       input_valid,
  output logic                       hop_valid,
  output logic [HOP_BITS-1:0]        hop,
  output logic                       chunk_valid,
  output logic [BANK_BITS-1:0]       root_bank,
  output logic [ROW_BITS-1:0]        root_row,
  output logic [LINE_BITS-1:0]       root,
  output logic [LEVEL_BITS-1:0]      last_level
);

  logic [7:0]                 write_address;
  logic [3:0]                 write_macro;
  logic [3:0]                 read_macro_ready;
  logic [1:0]                 read_macro;
  logic [1:0]                 read_lane;
  logic [3:0][127:0]          read_data;
  logic [127:0]               read_word;
  logic                       entry_chunk;
  logic [15:0]                entry_low;

  // Write register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write <= 1'b0;
      write_macro <= '0;
    end else begin
      table_write <= table_we;
      for (int m = 0; m < 4; m++) begin
        write_macro[m] <= table_we && table_word[9:8] == 2'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= table_word[7:0];
  end

  // Macro enables and address, straight from the port
  // Ready is low while a write is pending, so the two enables never meet. The
  // port's valid enters only the last gate of each enable.
  logic [3:0] enable;
  logic [7:0] address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_macro_ready[m] = lookup_req_ready && lookup_index[11:10] == 2'(m);
      enable[m] = write_macro[m] || (lookup_req_valid && read_macro_ready[m]);
    end
  end

  assign address = table_write ? write_address : lookup_index[9:2];

  // Macros
  lpm_sram_256x128 u_sram_0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (table_write),
    .address    (address),
    .write_data (update_wdata),
    .read_data  (read_data[0])
  );

  lpm_sram_256x128 u_sram_1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (table_write),
    .address    (address),
    .write_data (update_wdata),
    .read_data  (read_data[1])
  );

  lpm_sram_256x128 u_sram_2 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (table_write),
    .address    (address),
    .write_data (update_wdata),
    .read_data  (read_data[2])
  );

  lpm_sram_256x128 u_sram_3 (
    .clk        (clk),
    .enable     (enable[3]),
    .write      (table_write),
    .address    (address),
    .write_data (update_wdata),
    .read_data  (read_data[3])
  );

  // Keep the macro and lane
  always_ff @(posedge clk) begin
    read_macro <= lookup_index[11:10];
    read_lane <= lookup_index[1:0];
  end

  // Select the entry
  assign read_word = read_data[read_macro];
  assign entry_chunk = read_word[32*read_lane+31];
  assign entry_low = read_word[32*read_lane +: 16];

  // Decode
  assign hop_valid = input_valid && !entry_chunk;
  assign chunk_valid = input_valid && entry_chunk;
  assign hop = entry_low[HOP_BITS-1:0];
  assign root = entry_low[LINE_BITS-1:0];
  assign root_bank = line_bank(root);
  assign root_row = root[LINE_BITS-1:3];
  assign last_level = entry_low[15:14];

endmodule

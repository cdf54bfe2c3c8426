// Range bank with its pair mux and read data register

module lpm_range_bank
  import lpm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Bank register of the top
  input  logic                  range_en,
  input  logic                  range_we,
  input  logic [ROW_BITS-1:0]   range_row,
  input  logic [LINE_WIDTH-1:0] update_wdata,

  // Read data register
  output logic [RETURN_WIDTH-1:0] range_rdata
);

  logic [7:0]                  pair_enable;
  logic [15:0][127:0]          read_data;
  logic                        read_valid;
  logic [2:0]                  read_pair;
  logic [7:0][LINE_WIDTH-1:0]  pair_data;
  logic [RETURN_CLONES-1:0]    read_clk;
  logic [RETURN_WIDTH-1:0]     returned;

  // Pair enable decode
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_enable[p] = range_en && range_row[10:8] == 3'(p);
    end
  end

  // Macros, even ones hold line bits 127:0
  lpm_sram_256x128 u_sram_0 (
    .clk        (clk),
    .enable     (pair_enable[0]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[127:0]),
    .read_data  (read_data[0])
  );

  lpm_sram_256x128 u_sram_1 (
    .clk        (clk),
    .enable     (pair_enable[0]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[255:128]),
    .read_data  (read_data[1])
  );

  lpm_sram_256x128 u_sram_2 (
    .clk        (clk),
    .enable     (pair_enable[1]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[127:0]),
    .read_data  (read_data[2])
  );

  lpm_sram_256x128 u_sram_3 (
    .clk        (clk),
    .enable     (pair_enable[1]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[255:128]),
    .read_data  (read_data[3])
  );

  lpm_sram_256x128 u_sram_4 (
    .clk        (clk),
    .enable     (pair_enable[2]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[127:0]),
    .read_data  (read_data[4])
  );

  lpm_sram_256x128 u_sram_5 (
    .clk        (clk),
    .enable     (pair_enable[2]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[255:128]),
    .read_data  (read_data[5])
  );

  lpm_sram_256x128 u_sram_6 (
    .clk        (clk),
    .enable     (pair_enable[3]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[127:0]),
    .read_data  (read_data[6])
  );

  lpm_sram_256x128 u_sram_7 (
    .clk        (clk),
    .enable     (pair_enable[3]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[255:128]),
    .read_data  (read_data[7])
  );

  lpm_sram_256x128 u_sram_8 (
    .clk        (clk),
    .enable     (pair_enable[4]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[127:0]),
    .read_data  (read_data[8])
  );

  lpm_sram_256x128 u_sram_9 (
    .clk        (clk),
    .enable     (pair_enable[4]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[255:128]),
    .read_data  (read_data[9])
  );

  lpm_sram_256x128 u_sram_10 (
    .clk        (clk),
    .enable     (pair_enable[5]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[127:0]),
    .read_data  (read_data[10])
  );

  lpm_sram_256x128 u_sram_11 (
    .clk        (clk),
    .enable     (pair_enable[5]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[255:128]),
    .read_data  (read_data[11])
  );

  lpm_sram_256x128 u_sram_12 (
    .clk        (clk),
    .enable     (pair_enable[6]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[127:0]),
    .read_data  (read_data[12])
  );

  lpm_sram_256x128 u_sram_13 (
    .clk        (clk),
    .enable     (pair_enable[6]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[255:128]),
    .read_data  (read_data[13])
  );

  lpm_sram_256x128 u_sram_14 (
    .clk        (clk),
    .enable     (pair_enable[7]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[127:0]),
    .read_data  (read_data[14])
  );

  lpm_sram_256x128 u_sram_15 (
    .clk        (clk),
    .enable     (pair_enable[7]),
    .write      (range_we),
    .address    (range_row[7:0]),
    .write_data (update_wdata[255:128]),
    .read_data  (read_data[15])
  );

  // Keep the pair being read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= range_en && !range_we;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= range_row[10:8];
  end

  // Pair mux into the read data register
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_data[p] = {read_data[2*p+1], read_data[2*p]};
    end
  end

  // Read data register behind RETURN_CLONES clones of its gate, which share
  // one enable and each clock one run of bits
  assign returned = line_return(pair_data[read_pair]);

  for (genvar c = 0; c < RETURN_CLONES; c++) begin : g_read
    localparam int LOW = c * RETURN_WIDTH / RETURN_CLONES;
    localparam int BITS = (c + 1) * RETURN_WIDTH / RETURN_CLONES - LOW;

    lpm_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_valid),
      .scan_en   (scan_en),
      .gated_clk (read_clk[c])
    );

    always_ff @(posedge read_clk[c]) begin
      range_rdata[LOW +: BITS] <= returned[LOW +: BITS];
    end
  end

endmodule

// Lookup engine top level

module lpm_top
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Pipeline 0
  input  logic        lookup0_req_valid,
  input  logic [31:0] lookup0_req_addr,
  input  logic [9:0]  lookup0_req_tag,
  output logic        lookup0_req_ready,
  output logic        lookup0_rsp_valid,
  output logic [11:0] lookup0_rsp_hop,
  output logic [9:0]  lookup0_rsp_tag,

  // Pipeline 1
  input  logic        lookup1_req_valid,
  input  logic [31:0] lookup1_req_addr,
  input  logic [9:0]  lookup1_req_tag,
  output logic        lookup1_req_ready,
  output logic        lookup1_rsp_valid,
  output logic [11:0] lookup1_rsp_hop,
  output logic [9:0]  lookup1_rsp_tag,

  // Pipeline 2
  input  logic        lookup2_req_valid,
  input  logic [31:0] lookup2_req_addr,
  input  logic [9:0]  lookup2_req_tag,
  output logic        lookup2_req_ready,
  output logic        lookup2_rsp_valid,
  output logic [11:0] lookup2_rsp_hop,
  output logic [9:0]  lookup2_rsp_tag,

  // Pipeline 3
  input  logic        lookup3_req_valid,
  input  logic [31:0] lookup3_req_addr,
  input  logic [9:0]  lookup3_req_tag,
  output logic        lookup3_req_ready,
  output logic        lookup3_rsp_valid,
  output logic [11:0] lookup3_rsp_hop,
  output logic [9:0]  lookup3_rsp_tag,

  // Pipeline 4
  input  logic        lookup4_req_valid,
  input  logic [31:0] lookup4_req_addr,
  input  logic [9:0]  lookup4_req_tag,
  output logic        lookup4_req_ready,
  output logic        lookup4_rsp_valid,
  output logic [11:0] lookup4_rsp_hop,
  output logic [9:0]  lookup4_rsp_tag,

  // Pipeline 5
  input  logic        lookup5_req_valid,
  input  logic [31:0] lookup5_req_addr,
  input  logic [9:0]  lookup5_req_tag,
  output logic        lookup5_req_ready,
  output logic        lookup5_rsp_valid,
  output logic [11:0] lookup5_rsp_hop,
  output logic [9:0]  lookup5_rsp_tag,

  // Pipeline 6
  input  logic        lookup6_req_valid,
  input  logic [31:0] lookup6_req_addr,
  input  logic [9:0]  lookup6_req_tag,
  output logic        lookup6_req_ready,
  output logic        lookup6_rsp_valid,
  output logic [11:0] lookup6_rsp_hop,
  output logic [9:0]  lookup6_rsp_tag,

  // Pipeline 7
  input  logic        lookup7_req_valid,
  input  logic [31:0] lookup7_req_addr,
  input  logic [9:0]  lookup7_req_tag,
  output logic        lookup7_req_ready,
  output logic        lookup7_rsp_valid,
  output logic [11:0] lookup7_rsp_hop,
  output logic [9:0]  lookup7_rsp_tag,

  // Scan
  input  logic        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  logic                              slice_reset_n;
  logic                              core_reset_n;
  logic                              apb_reset_n;
  logic                              apb_reset_next_n;
  logic                              core_reset_seen;
  logic                              apb_reset_seen;
  logic [SLICES-1:0]                 bank_req_valid;
  logic [SLICES-1:0][2:0]            bank_req_bank;
  logic [SLICES-1:0][ROW_BITS-1:0]   bank_req_row;
  logic [SLICES-1:0]                 bank_grant;
  logic [SLICES-1:0]                 slice_request;
  logic [BANKS-1:0][SLICES-1:0][SLICES-1:0] bank_ahead;
  logic [SLICES-1:0][SLICES-1:0]     ahead;
  logic [SLICES-1:0][SLICES-1:0]     same_bank;
  logic [BANKS-1:0]                  line_grants;
  logic [BANKS-1:0]                  range_en;
  logic [BANKS-1:0]                  range_we;
  logic [BANKS-1:0][ROW_BITS-1:0]    range_row;
  logic [BANKS-1:0][RETURN_WIDTH-1:0] range_rdata;
  logic [BANKS-1:0][2:0]             read_winner;
  logic [BANKS-1:0]                  read_valid;
  logic [SLICES-1:0][RETURN_WIDTH-1:0] line_data;
  logic [LINE_WIDTH-1:0]             update_wdata;
  logic                              table_we;
  logic [WORD_INDEX_BITS-1:0]        table_word;
  logic [SLICES-1:0]                 drain_busy;
  logic                              line_request;
  logic [2:0]                        line_request_bank;
  logic [ROW_BITS-1:0]               line_request_row;
  logic                              command_request;
  logic [1:0]                        command_op;
  logic [LINE_BITS-1:0]              staged_line;
  logic [WORD_INDEX_BITS-1:0]        staged_word;
  logic [LINE_WIDTH-1:0]             staged_data;
  logic                              hold_level;

  // Resets
  lpm_reset_pipeline u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .slice_reset_n    (slice_reset_n),
    .core_reset_n     (core_reset_n),
    .apb_reset_n      (apb_reset_n),
    .apb_reset_next_n (apb_reset_next_n),
    .core_reset_seen  (core_reset_seen),
    .apb_reset_seen   (apb_reset_seen)
  );

  // Lookup slices
  lpm_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .lookup_req_valid (lookup0_req_valid),
    .lookup_req_addr  (lookup0_req_addr),
    .lookup_req_tag   (lookup0_req_tag),
    .lookup_req_ready (lookup0_req_ready),
    .lookup_rsp_valid (lookup0_rsp_valid),
    .lookup_rsp_hop   (lookup0_rsp_hop),
    .lookup_rsp_tag   (lookup0_rsp_tag),
    .bank_req_valid   (bank_req_valid[0]),
    .bank_req_bank    (bank_req_bank[0]),
    .bank_req_row     (bank_req_row[0]),
    .bank_grant       (bank_grant[0]),
    .range_en         (range_en[0]),
    .range_we         (range_we[0]),
    .range_row        (range_row[0]),
    .range_rdata      (range_rdata[0]),
    .line_data        (line_data[0]),
    .update_wdata     (update_wdata),
    .table_we         (table_we),
    .table_word       (table_word),
    .drain_busy       (drain_busy[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  lpm_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .lookup_req_valid (lookup1_req_valid),
    .lookup_req_addr  (lookup1_req_addr),
    .lookup_req_tag   (lookup1_req_tag),
    .lookup_req_ready (lookup1_req_ready),
    .lookup_rsp_valid (lookup1_rsp_valid),
    .lookup_rsp_hop   (lookup1_rsp_hop),
    .lookup_rsp_tag   (lookup1_rsp_tag),
    .bank_req_valid   (bank_req_valid[1]),
    .bank_req_bank    (bank_req_bank[1]),
    .bank_req_row     (bank_req_row[1]),
    .bank_grant       (bank_grant[1]),
    .range_en         (range_en[1]),
    .range_we         (range_we[1]),
    .range_row        (range_row[1]),
    .range_rdata      (range_rdata[1]),
    .line_data        (line_data[1]),
    .update_wdata     (update_wdata),
    .table_we         (table_we),
    .table_word       (table_word),
    .drain_busy       (drain_busy[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  lpm_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .lookup_req_valid (lookup2_req_valid),
    .lookup_req_addr  (lookup2_req_addr),
    .lookup_req_tag   (lookup2_req_tag),
    .lookup_req_ready (lookup2_req_ready),
    .lookup_rsp_valid (lookup2_rsp_valid),
    .lookup_rsp_hop   (lookup2_rsp_hop),
    .lookup_rsp_tag   (lookup2_rsp_tag),
    .bank_req_valid   (bank_req_valid[2]),
    .bank_req_bank    (bank_req_bank[2]),
    .bank_req_row     (bank_req_row[2]),
    .bank_grant       (bank_grant[2]),
    .range_en         (range_en[2]),
    .range_we         (range_we[2]),
    .range_row        (range_row[2]),
    .range_rdata      (range_rdata[2]),
    .line_data        (line_data[2]),
    .update_wdata     (update_wdata),
    .table_we         (table_we),
    .table_word       (table_word),
    .drain_busy       (drain_busy[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  lpm_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .lookup_req_valid (lookup3_req_valid),
    .lookup_req_addr  (lookup3_req_addr),
    .lookup_req_tag   (lookup3_req_tag),
    .lookup_req_ready (lookup3_req_ready),
    .lookup_rsp_valid (lookup3_rsp_valid),
    .lookup_rsp_hop   (lookup3_rsp_hop),
    .lookup_rsp_tag   (lookup3_rsp_tag),
    .bank_req_valid   (bank_req_valid[3]),
    .bank_req_bank    (bank_req_bank[3]),
    .bank_req_row     (bank_req_row[3]),
    .bank_grant       (bank_grant[3]),
    .range_en         (range_en[3]),
    .range_we         (range_we[3]),
    .range_row        (range_row[3]),
    .range_rdata      (range_rdata[3]),
    .line_data        (line_data[3]),
    .update_wdata     (update_wdata),
    .table_we         (table_we),
    .table_word       (table_word),
    .drain_busy       (drain_busy[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  lpm_slice u_slice_4 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .lookup_req_valid (lookup4_req_valid),
    .lookup_req_addr  (lookup4_req_addr),
    .lookup_req_tag   (lookup4_req_tag),
    .lookup_req_ready (lookup4_req_ready),
    .lookup_rsp_valid (lookup4_rsp_valid),
    .lookup_rsp_hop   (lookup4_rsp_hop),
    .lookup_rsp_tag   (lookup4_rsp_tag),
    .bank_req_valid   (bank_req_valid[4]),
    .bank_req_bank    (bank_req_bank[4]),
    .bank_req_row     (bank_req_row[4]),
    .bank_grant       (bank_grant[4]),
    .range_en         (range_en[4]),
    .range_we         (range_we[4]),
    .range_row        (range_row[4]),
    .range_rdata      (range_rdata[4]),
    .line_data        (line_data[4]),
    .update_wdata     (update_wdata),
    .table_we         (table_we),
    .table_word       (table_word),
    .drain_busy       (drain_busy[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  lpm_slice u_slice_5 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .lookup_req_valid (lookup5_req_valid),
    .lookup_req_addr  (lookup5_req_addr),
    .lookup_req_tag   (lookup5_req_tag),
    .lookup_req_ready (lookup5_req_ready),
    .lookup_rsp_valid (lookup5_rsp_valid),
    .lookup_rsp_hop   (lookup5_rsp_hop),
    .lookup_rsp_tag   (lookup5_rsp_tag),
    .bank_req_valid   (bank_req_valid[5]),
    .bank_req_bank    (bank_req_bank[5]),
    .bank_req_row     (bank_req_row[5]),
    .bank_grant       (bank_grant[5]),
    .range_en         (range_en[5]),
    .range_we         (range_we[5]),
    .range_row        (range_row[5]),
    .range_rdata      (range_rdata[5]),
    .line_data        (line_data[5]),
    .update_wdata     (update_wdata),
    .table_we         (table_we),
    .table_word       (table_word),
    .drain_busy       (drain_busy[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10])
  );

  lpm_slice u_slice_6 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .lookup_req_valid (lookup6_req_valid),
    .lookup_req_addr  (lookup6_req_addr),
    .lookup_req_tag   (lookup6_req_tag),
    .lookup_req_ready (lookup6_req_ready),
    .lookup_rsp_valid (lookup6_rsp_valid),
    .lookup_rsp_hop   (lookup6_rsp_hop),
    .lookup_rsp_tag   (lookup6_rsp_tag),
    .bank_req_valid   (bank_req_valid[6]),
    .bank_req_bank    (bank_req_bank[6]),
    .bank_req_row     (bank_req_row[6]),
    .bank_grant       (bank_grant[6]),
    .range_en         (range_en[6]),
    .range_we         (range_we[6]),
    .range_row        (range_row[6]),
    .range_rdata      (range_rdata[6]),
    .line_data        (line_data[6]),
    .update_wdata     (update_wdata),
    .table_we         (table_we),
    .table_word       (table_word),
    .drain_busy       (drain_busy[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12])
  );

  lpm_slice u_slice_7 (
    .clk              (clk),
    .rst_n            (slice_reset_n),
    .lookup_req_valid (lookup7_req_valid),
    .lookup_req_addr  (lookup7_req_addr),
    .lookup_req_tag   (lookup7_req_tag),
    .lookup_req_ready (lookup7_req_ready),
    .lookup_rsp_valid (lookup7_rsp_valid),
    .lookup_rsp_hop   (lookup7_rsp_hop),
    .lookup_rsp_tag   (lookup7_rsp_tag),
    .bank_req_valid   (bank_req_valid[7]),
    .bank_req_bank    (bank_req_bank[7]),
    .bank_req_row     (bank_req_row[7]),
    .bank_grant       (bank_grant[7]),
    .range_en         (range_en[7]),
    .range_we         (range_we[7]),
    .range_row        (range_row[7]),
    .range_rdata      (range_rdata[7]),
    .line_data        (line_data[7]),
    .update_wdata     (update_wdata),
    .table_we         (table_we),
    .table_word       (table_word),
    .drain_busy       (drain_busy[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14])
  );

  // Mask the slice requests
  // A withheld bank enters here, selected by bank_req_bank beside the
  // compares, so it costs at most one gate. The compares keep bank_req_valid,
  // because a withheld bank withholds every slice that asks for it.
  assign slice_request = bank_req_valid;

  // Bank allocators
  lpm_bank_allocator #(
    .BANK (0)
  ) u_alloc_0 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .slice_request     (slice_request),
    .slice_bank        (bank_req_bank),
    .slice_row         (bank_req_row),
    .slice_grant       (bank_grant),
    .line_request      (line_request),
    .line_request_bank (line_request_bank),
    .line_request_row  (line_request_row),
    .ahead             (bank_ahead[0]),
    .line_grant        (line_grants[0]),
    .range_en          (range_en[0]),
    .range_we          (range_we[0]),
    .range_row         (range_row[0]),
    .winner            (read_winner[0])
  );

  lpm_bank_allocator #(
    .BANK (1)
  ) u_alloc_1 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .slice_request     (slice_request),
    .slice_bank        (bank_req_bank),
    .slice_row         (bank_req_row),
    .slice_grant       (bank_grant),
    .line_request      (line_request),
    .line_request_bank (line_request_bank),
    .line_request_row  (line_request_row),
    .ahead             (bank_ahead[1]),
    .line_grant        (line_grants[1]),
    .range_en          (range_en[1]),
    .range_we          (range_we[1]),
    .range_row         (range_row[1]),
    .winner            (read_winner[1])
  );

  lpm_bank_allocator #(
    .BANK (2)
  ) u_alloc_2 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .slice_request     (slice_request),
    .slice_bank        (bank_req_bank),
    .slice_row         (bank_req_row),
    .slice_grant       (bank_grant),
    .line_request      (line_request),
    .line_request_bank (line_request_bank),
    .line_request_row  (line_request_row),
    .ahead             (bank_ahead[2]),
    .line_grant        (line_grants[2]),
    .range_en          (range_en[2]),
    .range_we          (range_we[2]),
    .range_row         (range_row[2]),
    .winner            (read_winner[2])
  );

  lpm_bank_allocator #(
    .BANK (3)
  ) u_alloc_3 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .slice_request     (slice_request),
    .slice_bank        (bank_req_bank),
    .slice_row         (bank_req_row),
    .slice_grant       (bank_grant),
    .line_request      (line_request),
    .line_request_bank (line_request_bank),
    .line_request_row  (line_request_row),
    .ahead             (bank_ahead[3]),
    .line_grant        (line_grants[3]),
    .range_en          (range_en[3]),
    .range_we          (range_we[3]),
    .range_row         (range_row[3]),
    .winner            (read_winner[3])
  );

  lpm_bank_allocator #(
    .BANK (4)
  ) u_alloc_4 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .slice_request     (slice_request),
    .slice_bank        (bank_req_bank),
    .slice_row         (bank_req_row),
    .slice_grant       (bank_grant),
    .line_request      (line_request),
    .line_request_bank (line_request_bank),
    .line_request_row  (line_request_row),
    .ahead             (bank_ahead[4]),
    .line_grant        (line_grants[4]),
    .range_en          (range_en[4]),
    .range_we          (range_we[4]),
    .range_row         (range_row[4]),
    .winner            (read_winner[4])
  );

  lpm_bank_allocator #(
    .BANK (5)
  ) u_alloc_5 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .slice_request     (slice_request),
    .slice_bank        (bank_req_bank),
    .slice_row         (bank_req_row),
    .slice_grant       (bank_grant),
    .line_request      (line_request),
    .line_request_bank (line_request_bank),
    .line_request_row  (line_request_row),
    .ahead             (bank_ahead[5]),
    .line_grant        (line_grants[5]),
    .range_en          (range_en[5]),
    .range_we          (range_we[5]),
    .range_row         (range_row[5]),
    .winner            (read_winner[5])
  );

  lpm_bank_allocator #(
    .BANK (6)
  ) u_alloc_6 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .slice_request     (slice_request),
    .slice_bank        (bank_req_bank),
    .slice_row         (bank_req_row),
    .slice_grant       (bank_grant),
    .line_request      (line_request),
    .line_request_bank (line_request_bank),
    .line_request_row  (line_request_row),
    .ahead             (bank_ahead[6]),
    .line_grant        (line_grants[6]),
    .range_en          (range_en[6]),
    .range_we          (range_we[6]),
    .range_row         (range_row[6]),
    .winner            (read_winner[6])
  );

  lpm_bank_allocator #(
    .BANK (7)
  ) u_alloc_7 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .slice_request     (slice_request),
    .slice_bank        (bank_req_bank),
    .slice_row         (bank_req_row),
    .slice_grant       (bank_grant),
    .line_request      (line_request),
    .line_request_bank (line_request_bank),
    .line_request_row  (line_request_row),
    .ahead             (bank_ahead[7]),
    .line_grant        (line_grants[7]),
    .range_en          (range_en[7]),
    .range_we          (range_we[7]),
    .range_row         (range_row[7]),
    .winner            (read_winner[7])
  );

  // Grant each slice directly
  // A slice wins when no other slice that asks for the same bank is ahead of
  // it in that bank's order. The compares of bank_req_bank run beside the
  // select of the order, so the grant is a few gates deep.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ahead[s] = bank_ahead[bank_req_bank[s]][s];
      for (int o = 0; o < SLICES; o++) begin
        same_bank[s][o] = bank_req_valid[o] && bank_req_bank[o] == bank_req_bank[s];
      end
      bank_grant[s] = slice_request[s] && !(|(same_bank[s] & ahead[s]));
    end
  end

  // Response crossbar
  assign read_valid = range_en & ~range_we;

  lpm_response_crossbar u_crossbar (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_winner (read_winner),
    .range_rdata (range_rdata),
    .line_data   (line_data)
  );

  // Update engine
  lpm_update_apb u_update_apb (
    .pclk            (pclk),
    .reset_n         (apb_reset_n),
    .reset_next_n    (apb_reset_next_n),
    .scan_en         (scan_en),
    .core_reset_seen (core_reset_seen),
    .hold_level      (hold_level),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .command_request (command_request),
    .command_op      (command_op),
    .staged_line     (staged_line),
    .staged_word     (staged_word),
    .staged_data     (staged_data)
  );

  lpm_update_core u_update_core (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .apb_reset_seen    (apb_reset_seen),
    .command_request   (command_request),
    .command_op        (command_op),
    .staged_line       (staged_line),
    .staged_word       (staged_word),
    .staged_data       (staged_data),
    .line_grant        (|line_grants),
    .drain_busy        (drain_busy),
    .line_request      (line_request),
    .line_request_bank (line_request_bank),
    .line_request_row  (line_request_row),
    .update_wdata      (update_wdata),
    .table_we          (table_we),
    .table_word        (table_word),
    .hold_level        (hold_level)
  );

  // Tie off the top's own chains until stitching
  assign scan_out[TOP_SCAN_CHAINS-1:SLICES*SCAN_CHAINS] = '0;

endmodule

// Lookup slice

module lpm_slice
  import lpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Lookup ports
  input  logic                       lookup_req_valid,
  input  logic [ADDR_BITS-1:0]       lookup_req_addr,
  input  logic [TAG_BITS-1:0]        lookup_req_tag,
  output logic                       lookup_req_ready,
  output logic                       lookup_rsp_valid,
  output logic [HOP_BITS-1:0]        lookup_rsp_hop,
  output logic [TAG_BITS-1:0]        lookup_rsp_tag,

  // Bank allocation
  output logic                       bank_req_valid,
  output logic [BANK_BITS-1:0]       bank_req_bank,
  output logic [ROW_BITS-1:0]        bank_req_row,
  input  logic                       bank_grant,

  // Own range bank
  input  logic                       range_en,
  input  logic                       range_we,
  input  logic [ROW_BITS-1:0]        range_row,
  output logic [RETURN_WIDTH-1:0]    range_rdata,

  // Returned line
  input  logic [RETURN_WIDTH-1:0]    line_data,

  // Updates
  input  logic [LINE_WIDTH-1:0]      update_wdata,
  input  logic                       table_we,
  input  logic [WORD_INDEX_BITS-1:0] table_word,
  output logic                       drain_busy,

  // Scan ports, scan_in read once the chains are stitched after placement
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  logic                                reset_n;
  logic [CONTEXTS-1:0]                 free_contexts;
  logic                                input_valid;
  logic [CONTEXT_BITS-1:0]             input_context;
  logic [KEY_BITS-1:0]                 input_key;
  logic [TAG_BITS-1:0]                 input_tag;
  logic                                table_write;
  logic                                table_hop_valid;
  logic [HOP_BITS-1:0]                 table_hop;
  logic                                table_chunk_valid;
  logic [BANK_BITS-1:0]                root_bank;
  logic [ROW_BITS-1:0]                 root_row;
  logic [LINE_BITS-1:0]                root;
  logic [LEVEL_BITS-1:0]               last_level;
  logic [CONTEXTS-1:0][ROW_BITS-1:0]   current_row;
  logic                                granted;
  logic [CONTEXT_BITS-1:0]             request_context;
  logic [CONTEXT_BITS-1:0]             compare_read;
  logic [KEY_BITS-1:0]                 compare_key;
  logic [TAG_BITS-1:0]                 compare_tag;
  logic [LINE_BITS-1:0]                compare_root;
  logic [LEVEL_BITS-1:0]               compare_level;
  logic                                compare_last;
  logic                                child_valid;
  logic [CONTEXT_BITS-1:0]             child_context;
  logic [LEVEL_BITS-1:0]               child_level;
  logic [BANK_BITS-1:0]                child_bank;
  logic [LINE_BITS-1:0]                child_line;
  logic                                line_result_valid;
  logic [CONTEXT_BITS-1:0]             line_result_context;
  logic [HOP_BITS-1:0]                 line_result_hop;
  logic [TAG_BITS-1:0]                 line_result_tag;
  logic [CONTEXT_BITS-1:0]             head_context;
  logic [TAG_BITS-1:0]                 head_tag;
  logic                                free_valid;
  logic [CONTEXT_BITS-1:0]             free_context;

  // Register the reset at the port
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input register and ready
  lpm_ingress u_ingress (
    .clk              (clk),
    .reset_n          (reset_n),
    .rst_n            (rst_n),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_key   (lookup_req_addr[KEY_BITS-1:0]),
    .lookup_req_tag   (lookup_req_tag),
    .lookup_req_ready (lookup_req_ready),
    .table_we         (table_we),
    .free_contexts    (free_contexts),
    .context_freed    (free_valid),
    .input_valid      (input_valid),
    .input_context    (input_context),
    .input_key        (input_key),
    .input_tag        (input_tag)
  );

  // Direct table
  lpm_direct_table u_table (
    .clk              (clk),
    .reset_n          (reset_n),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_index     (lookup_req_addr[ADDR_BITS-1:KEY_BITS]),
    .table_we         (table_we),
    .table_word       (table_word),
    .update_wdata     (update_wdata[127:0]),
    .table_write      (table_write),
    .input_valid      (input_valid),
    .hop_valid        (table_hop_valid),
    .hop              (table_hop),
    .chunk_valid      (table_chunk_valid),
    .root_bank        (root_bank),
    .root_row         (root_row),
    .root             (root),
    .last_level       (last_level)
  );

  // Contexts
  lpm_context_file u_contexts (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .free_contexts   (free_contexts),
    .fill_valid      (input_valid),
    .fill_chunk      (table_chunk_valid),
    .fill_context    (input_context),
    .fill_key        (input_key),
    .fill_tag        (input_tag),
    .fill_root       (root),
    .fill_last_level (last_level),
    .fill_row        (root_row),
    .child_valid     (child_valid),
    .child_context   (child_context),
    .child_level     (child_level),
    .child_row       (child_line[LINE_BITS-1:3]),
    .free_valid      (free_valid),
    .free_context    (free_context),
    .table_write     (table_write),
    .drain_busy      (drain_busy),
    .current_row     (current_row),
    .compare_read    (compare_read),
    .compare_key     (compare_key),
    .compare_tag     (compare_tag),
    .compare_root    (compare_root),
    .compare_level   (compare_level),
    .compare_last    (compare_last),
    .result_read     (head_context),
    .result_tag      (head_tag)
  );

  // Issue scheduler
  lpm_issue u_issue (
    .clk             (clk),
    .reset_n         (reset_n),
    .bank_req_valid  (bank_req_valid),
    .bank_req_bank   (bank_req_bank),
    .bank_req_row    (bank_req_row),
    .bank_grant      (bank_grant),
    .granted         (granted),
    .request_context (request_context),
    .current_row     (current_row),
    .table_ready     (table_chunk_valid),
    .table_context   (input_context),
    .table_bank      (root_bank),
    .table_row       (root_row),
    .compare_ready   (child_valid),
    .compare_context (child_context),
    .compare_bank    (child_bank),
    .compare_line    (child_line)
  );

  // Compare
  lpm_compare u_compare (
    .clk             (clk),
    .reset_n         (reset_n),
    .granted         (granted),
    .request_context (request_context),
    .read_context    (compare_read),
    .read_key        (compare_key),
    .read_tag        (compare_tag),
    .read_root       (compare_root),
    .read_level      (compare_level),
    .read_last       (compare_last),
    .line_data       (line_data),
    .child_valid     (child_valid),
    .child_context   (child_context),
    .child_level     (child_level),
    .child_bank      (child_bank),
    .child_line      (child_line),
    .result_valid    (line_result_valid),
    .result_context  (line_result_context),
    .result_hop      (line_result_hop),
    .result_tag      (line_result_tag)
  );

  // Results
  lpm_result_queue u_results (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .line_valid       (line_result_valid),
    .line_context     (line_result_context),
    .line_hop         (line_result_hop),
    .line_tag         (line_result_tag),
    .table_valid      (table_hop_valid),
    .table_context    (input_context),
    .table_hop        (table_hop),
    .table_tag        (input_tag),
    .head_context     (head_context),
    .head_tag         (head_tag),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_hop   (lookup_rsp_hop),
    .lookup_rsp_tag   (lookup_rsp_tag),
    .free_valid       (free_valid),
    .free_context     (free_context)
  );

  // Range bank
  lpm_range_bank u_bank (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .range_en     (range_en),
    .range_we     (range_we),
    .range_row    (range_row),
    .update_wdata (update_wdata),
    .range_rdata  (range_rdata)
  );

  assign scan_out = '0;

endmodule

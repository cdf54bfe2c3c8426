// Update engine, core side

module lpm_update_core
  import lpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       apb_reset_seen,
  input  logic                       command_request,
  input  logic [1:0]                 command_op,
  input  logic [LINE_BITS-1:0]       staged_line,
  input  logic [WORD_INDEX_BITS-1:0] staged_word,
  input  logic [LINE_WIDTH-1:0]      staged_data,
  input  logic                       line_grant,
  input  logic [SLICES-1:0]          drain_busy,
  output logic                       line_request,
  output logic [2:0]                 line_request_bank,
  output logic [ROW_BITS-1:0]        line_request_row,
  output logic [LINE_WIDTH-1:0]      update_wdata,
  output logic                       table_we,
  output logic [WORD_INDEX_BITS-1:0] table_word,
  output logic                       hold_level
);

  localparam logic [1:0] OP_LINE = 2'd1;
  localparam logic [1:0] OP_TABLE = 2'd2;

  logic                       request_synced;
  logic                       busy;
  logic                       taken;
  logic                       take;
  logic                       started;
  logic [1:0]                 copy_op;
  logic [LINE_BITS-1:0]       copy_line;
  logic [WORD_INDEX_BITS-1:0] copy_word;
  logic [LINE_WIDTH-1:0]      copy_data;
  logic                       line_written;
  logic                       table_valid;
  logic [WORD_INDEX_BITS-1:0] table_index;
  logic [2:0]                 table_delay;
  logic                       drain_wait;
  logic                       drain;
  logic                       drain_done;
  logic                       copy_clk;
  logic                       copy_enable;
  logic [COPY_DATA_CLONES-1:0] copy_data_clk;

  // Synchronize the command request
  // The synchronized APB reset clears both stages, so no command appears
  // from an APB reset.
  lpm_sync u_request_sync (
    .clk    (clk),
    .clear  (apb_reset_seen),
    .data   (command_request),
    .synced (request_synced)
  );

  // Take a new command when idle
  assign take = request_synced && !busy && !taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 1'b0;
      started <= 1'b0;
    end else begin
      taken <= request_synced && (taken || take);
      started <= take;
    end
  end

  // Copy the staged registers
  // The APB side holds them stable while its request is pending, so the
  // synchronized request qualifies this crossing.
  // The command fields behind one gate and the line data behind
  // COPY_DATA_CLONES clones of it, all with one enable, each clone clocking
  // one run of bits
  assign copy_enable = !reset_n || take;

  lpm_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!reset_n) begin
      copy_op <= '0;
      copy_line <= '0;
      copy_word <= '0;
    end else begin
      copy_op <= command_op;
      copy_line <= staged_line;
      copy_word <= staged_word;
    end
  end

  for (genvar c = 0; c < COPY_DATA_CLONES; c++) begin : g_copy
    localparam int LOW = c * LINE_WIDTH / COPY_DATA_CLONES;
    localparam int BITS = (c + 1) * LINE_WIDTH / COPY_DATA_CLONES - LOW;

    lpm_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (copy_enable),
      .scan_en   (scan_en),
      .gated_clk (copy_data_clk[c])
    );

    always_ff @(posedge copy_data_clk[c]) begin
      if (!reset_n) begin
        copy_data[LOW +: BITS] <= '0;
      end else begin
        copy_data[LOW +: BITS] <= staged_data[LOW +: BITS];
      end
    end
  end

  // Drive the update data along the spine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_wdata <= '0;
    end else begin
      update_wdata <= copy_data;
    end
  end

  // Check the update bus ahead of every SRAM write
  // The constraints give update_wdata two cycles to the slices' SRAMs, so it
  // must not load a new value from copy_data at an edge that is followed by a
  // write edge: a line grant, which loads a bank register with range_we, or an
  // edge at which the slices sample table_we.
  always_ff @(posedge clk) begin
    if (reset_n && (line_grant || table_we)) begin
      update_wdata_settled: assert (copy_data == update_wdata)
        else $error("update_wdata changes at the edge before an SRAM write");
    end
  end

  // Request the line write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_request <= 1'b0;
      line_request_bank <= '0;
      line_request_row <= '0;
      line_written <= 1'b0;
    end else begin
      if (started && copy_op == OP_LINE) begin
        line_request <= 1'b1;
        line_request_bank <= lpm_pkg::line_bank(copy_line);
        line_request_row <= copy_line[LINE_BITS-1:3];
      end else if (line_grant) begin
        line_request <= 1'b0;
      end
      line_written <= line_grant;
    end
  end

  // Pipe the table write to every slice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_valid <= 1'b0;
      table_index <= '0;
      table_we <= 1'b0;
      table_word <= '0;
      table_delay <= '0;
    end else begin
      table_valid <= started && copy_op == OP_TABLE;
      table_index <= copy_word;
      table_we <= table_valid;
      table_word <= table_index;
      table_delay <= {table_delay[1:0], table_we};
    end
  end

  // Collect the drain flags on the spine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain <= 1'b0;
    end else begin
      drain <= |drain_busy;
    end
  end

  // Wait for the drain from W+3
  // The last delay stage arms the wait at T+6, so the first check at T+7
  // reads the drain register loaded at W+2 with the old flags of S(W).
  assign drain_done = drain_wait && !drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_wait <= 1'b0;
    end else if (table_delay[2]) begin
      drain_wait <= 1'b1;
    end else if (drain_done) begin
      drain_wait <= 1'b0;
    end
  end

  // Hold busy from take to done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (line_written || drain_done) begin
      busy <= 1'b0;
    end
  end

  // Report the hold level to the APB side
  // Kept as gates so that it falls at the same edge as the synchronized
  // request. Each term only rises at a take and only falls at a done or a
  // request fall, so the level cannot glitch.
  assign hold_level = busy || (taken && request_synced);

endmodule

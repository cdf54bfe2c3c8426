// Update engine, APB side

module lpm_update_apb
  import lpm_pkg::*;
(
  input  logic                       pclk,
  input  logic                       reset_n,
  input  logic                       reset_next_n,
  input  logic                       scan_en,
  input  logic                       core_reset_seen,
  input  logic                       hold_level,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,
  output logic                       apb_irq,
  output logic                       command_request,
  output logic [1:0]                 command_op,
  output logic [LINE_BITS-1:0]       staged_line,
  output logic [WORD_INDEX_BITS-1:0] staged_word,
  output logic [LINE_WIDTH-1:0]      staged_data
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [11:0] LINE_ADDRESS = 12'h014;
  localparam logic [11:0] TABLE_WORD_ADDRESS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  logic        hold_seen;
  logic        busy;
  logic        report_pending;
  logic        ended;
  logic        aborted;
  logic        done;
  logic        irq_enable;
  logic        accept;
  logic        data_select;
  logic [2:0]  data_index;
  logic        address_known;
  logic        write_refused;
  logic        error;
  logic        write;
  logic        command_write;
  logic [31:0] read_value;
  logic        bad_op;
  logic        line_load;
  logic        word_load;
  logic [7:0]  data_load;
  logic        line_clk;
  logic        word_clk;
  logic [7:0]  data_clk;

  // Synchronize the core hold level
  lpm_sync u_hold_sync (
    .clk    (pclk),
    .clear  (1'b0),
    .data   (hold_level),
    .synced (hold_seen)
  );

  assign busy = command_request || hold_seen;

  // Accept a transfer in the setup cycle
  // apb_penable stays unread, because a transfer that waited through an APB
  // reset is accepted in its access cycle. A transfer is accepted only when
  // the next edge is out of reset too, so that none completes at the edge at
  // which the registers take their reset state.
  assign accept = apb_psel && !apb_pready && reset_next_n;

  // Decode the address
  assign data_select = apb_paddr[11:5] == 7'd1 && apb_paddr[1:0] == 2'd0;
  assign data_index = apb_paddr[4:2];
  assign bad_op = apb_pwdata[1:0] != 2'd1 && apb_pwdata[1:0] != 2'd2;

  always_comb begin
    address_known = 1'b1;
    write_refused = 1'b0;
    read_value = '0;
    if (data_select) begin
      write_refused = busy;
      for (int k = 0; k < LINE_WIDTH / 32; k++) begin
        if (data_index == 3'(k)) begin
          read_value = staged_data[32*k +: 32];
        end
      end
    end else begin
      case (apb_paddr)
        ID_ADDRESS: begin
          write_refused = 1'b1;
          read_value = ID_VALUE;
        end
        STATUS_ADDRESS: begin
          write_refused = 1'b1;
          read_value = {29'd0, core_reset_seen, aborted, busy};
        end
        COMMAND_ADDRESS: begin
          write_refused = bad_op || busy || core_reset_seen;
        end
        IRQ_STATUS_ADDRESS: begin
          read_value = {31'd0, done};
        end
        IRQ_ENABLE_ADDRESS: begin
          read_value = {31'd0, irq_enable};
        end
        LINE_ADDRESS: begin
          write_refused = busy;
          read_value = 32'(staged_line);
        end
        TABLE_WORD_ADDRESS: begin
          write_refused = busy;
          read_value = 32'(staged_word);
        end
        default: begin
          address_known = 1'b0;
        end
      endcase
    end
  end

  assign error = !address_known || (apb_pwrite && write_refused);
  assign write = accept && apb_pwrite && !error;
  assign command_write = write && apb_paddr == COMMAND_ADDRESS;

  // Complete the transfer
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= accept;
      apb_pslverr <= accept && error;
      if (accept && !apb_pwrite && !error) begin
        apb_prdata <= read_value;
      end else begin
        apb_prdata <= '0;
      end
    end
  end

  // Stage the line, word and data
  // Register the staging writes at the accept edge
  // The gates' enables must come from registers, so a staging register takes
  // apb_pwdata at the next edge, which ends the access phase. The master holds
  // the data until then, and no read can come between the two edges.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      line_load <= 1'b0;
      word_load <= 1'b0;
      data_load <= '0;
    end else begin
      line_load <= write && apb_paddr == LINE_ADDRESS;
      word_load <= write && apb_paddr == TABLE_WORD_ADDRESS;
      for (int k = 0; k < LINE_WIDTH / 32; k++) begin
        data_load[k] <= write && data_select && data_index == 3'(k);
      end
    end
  end

  // Staging registers
  lpm_clock_gate u_line_gate (
    .clk       (pclk),
    .enable    (!reset_n || line_load),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!reset_n) begin
      staged_line <= '0;
    end else begin
      staged_line <= apb_pwdata[LINE_BITS-1:0];
    end
  end

  lpm_clock_gate u_word_gate (
    .clk       (pclk),
    .enable    (!reset_n || word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!reset_n) begin
      staged_word <= '0;
    end else begin
      staged_word <= apb_pwdata[WORD_INDEX_BITS-1:0];
    end
  end

  for (genvar k = 0; k < LINE_WIDTH / 32; k++) begin : g_data
    lpm_clock_gate u_data_gate (
      .clk       (pclk),
      .enable    (!reset_n || data_load[k]),
      .scan_en   (scan_en),
      .gated_clk (data_clk[k])
    );

    always_ff @(posedge data_clk[k]) begin
      if (!reset_n) begin
        staged_data[32*k +: 32] <= '0;
      end else begin
        staged_data[32*k +: 32] <= apb_pwdata;
      end
    end
  end

  // Raise and lower the command request
  // The request falls once the core side holds the command, or when the
  // core reset has dropped it.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      command_request <= 1'b0;
      command_op <= '0;
    end else if (command_write) begin
      command_request <= 1'b1;
      command_op <= apb_pwdata[1:0];
    end else if (hold_seen || core_reset_seen) begin
      command_request <= 1'b0;
    end
  end

  // Report the end of an accepted command
  // A core reset can clear the hold level at the same edge at which CORE_RESET
  // is first seen, so a command that ends while CORE_RESET is seen counts as
  // aborted too.
  assign ended = report_pending && !busy;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      report_pending <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (command_write) begin
        report_pending <= 1'b1;
      end else if (ended) begin
        report_pending <= 1'b0;
      end
      if (command_write) begin
        aborted <= 1'b0;
      end else if (core_reset_seen && (busy || ended)) begin
        aborted <= 1'b1;
      end
    end
  end

  // Set DONE and the interrupt
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      done <= 1'b0;
      irq_enable <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      if (ended) begin
        done <= 1'b1;
      end else if (write && apb_paddr == IRQ_STATUS_ADDRESS && apb_pwdata[0]) begin
        done <= 1'b0;
      end
      if (write && apb_paddr == IRQ_ENABLE_ADDRESS) begin
        irq_enable <= apb_pwdata[0];
      end
      apb_irq <= done && irq_enable;
    end
  end

endmodule

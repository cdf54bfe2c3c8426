// Reset from an unknown state
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int PIPELINES = 8;
  localparam real CLK_PERIOD_NS = 0.952;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 0.31;
  localparam int CORE_RESET_EDGES = 5;
  localparam int APB_RESET_EDGES = 3;
  localparam int RESET_PCLK_CYCLES = 6;
  localparam int SETTLE_PCLK_CYCLES = 20;
  localparam int CORE_ALONE_PCLK_CYCLES = 5;
  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  logic [PIPELINES-1:0] req_valid = '0;
  logic [PIPELINES-1:0][31:0] req_addr = '0;
  logic [PIPELINES-1:0][9:0] req_tag = '0;
  wire [PIPELINES-1:0] req_ready;
  wire [PIPELINES-1:0] rsp_valid;
  wire [PIPELINES-1:0][11:0] rsp_hop;
  wire [PIPELINES-1:0][9:0] rsp_tag;
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  int errors = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int core_edges = 0;
  int apb_edges = 0;
  int core_reset_edge = -1;
  int apb_reset_edge = -1;

  lpm_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq (apb_irq),
    .lookup0_req_valid (req_valid[0]),
    .lookup0_req_addr (req_addr[0]),
    .lookup0_req_tag (req_tag[0]),
    .lookup0_req_ready (req_ready[0]),
    .lookup0_rsp_valid (rsp_valid[0]),
    .lookup0_rsp_hop (rsp_hop[0]),
    .lookup0_rsp_tag (rsp_tag[0]),
    .lookup1_req_valid (req_valid[1]),
    .lookup1_req_addr (req_addr[1]),
    .lookup1_req_tag (req_tag[1]),
    .lookup1_req_ready (req_ready[1]),
    .lookup1_rsp_valid (rsp_valid[1]),
    .lookup1_rsp_hop (rsp_hop[1]),
    .lookup1_rsp_tag (rsp_tag[1]),
    .lookup2_req_valid (req_valid[2]),
    .lookup2_req_addr (req_addr[2]),
    .lookup2_req_tag (req_tag[2]),
    .lookup2_req_ready (req_ready[2]),
    .lookup2_rsp_valid (rsp_valid[2]),
    .lookup2_rsp_hop (rsp_hop[2]),
    .lookup2_rsp_tag (rsp_tag[2]),
    .lookup3_req_valid (req_valid[3]),
    .lookup3_req_addr (req_addr[3]),
    .lookup3_req_tag (req_tag[3]),
    .lookup3_req_ready (req_ready[3]),
    .lookup3_rsp_valid (rsp_valid[3]),
    .lookup3_rsp_hop (rsp_hop[3]),
    .lookup3_rsp_tag (rsp_tag[3]),
    .lookup4_req_valid (req_valid[4]),
    .lookup4_req_addr (req_addr[4]),
    .lookup4_req_tag (req_tag[4]),
    .lookup4_req_ready (req_ready[4]),
    .lookup4_rsp_valid (rsp_valid[4]),
    .lookup4_rsp_hop (rsp_hop[4]),
    .lookup4_rsp_tag (rsp_tag[4]),
    .lookup5_req_valid (req_valid[5]),
    .lookup5_req_addr (req_addr[5]),
    .lookup5_req_tag (req_tag[5]),
    .lookup5_req_ready (req_ready[5]),
    .lookup5_rsp_valid (rsp_valid[5]),
    .lookup5_rsp_hop (rsp_hop[5]),
    .lookup5_rsp_tag (rsp_tag[5]),
    .lookup6_req_valid (req_valid[6]),
    .lookup6_req_addr (req_addr[6]),
    .lookup6_req_tag (req_tag[6]),
    .lookup6_req_ready (req_ready[6]),
    .lookup6_rsp_valid (rsp_valid[6]),
    .lookup6_rsp_hop (rsp_hop[6]),
    .lookup6_rsp_tag (rsp_tag[6]),
    .lookup7_req_valid (req_valid[7]),
    .lookup7_req_addr (req_addr[7]),
    .lookup7_req_tag (req_tag[7]),
    .lookup7_req_ready (req_ready[7]),
    .lookup7_rsp_valid (rsp_valid[7]),
    .lookup7_rsp_hop (rsp_hop[7]),
    .lookup7_rsp_tag (rsp_tag[7]),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Run both clocks so that no edge of one meets an edge of the other
  initial forever #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR %t: %s", $realtime, message);
    end
  endtask

  // Count edges from the first one that samples each reset low
  always @(posedge clk) begin
    if (core_reset_edge < 0 && rst_n === 1'b0) begin
      core_reset_edge = core_edges;
    end
    core_edges++;
  end

  always @(posedge pclk) begin
    if (apb_reset_edge < 0 && presetn === 1'b0) begin
      apb_reset_edge = apb_edges;
    end
    apb_edges++;
  end

  // Check the core outputs in the middle of every cycle from edge e+5 on
  always @(negedge clk) begin
    if (core_reset_edge >= 0 && core_edges > core_reset_edge + CORE_RESET_EDGES) begin
      core_samples++;
      for (int p = 0; p < PIPELINES; p++) begin
        if ($isunknown(req_ready[p])) report($sformatf("lookup%0d_req_ready is %b", p, req_ready[p]));
        if ($isunknown(rsp_valid[p])) report($sformatf("lookup%0d_rsp_valid is %b", p, rsp_valid[p]));
        if ($isunknown(rsp_hop[p])) report($sformatf("lookup%0d_rsp_hop is %h", p, rsp_hop[p]));
        if ($isunknown(rsp_tag[p])) report($sformatf("lookup%0d_rsp_tag is %h", p, rsp_tag[p]));
      end
    end
  end

  // Check the APB outputs likewise from edge e+3 on
  always @(negedge pclk) begin
    if (apb_reset_edge >= 0 && apb_edges > apb_reset_edge + APB_RESET_EDGES) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) report($sformatf("apb_pslverr is %b", apb_pslverr));
      if ($isunknown(apb_irq)) report($sformatf("apb_irq is %b", apb_irq));
      if ($isunknown(apb_prdata)) report($sformatf("apb_prdata is %h", apb_prdata));
    end
  end

  // Read one register in a setup and an access cycle
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      report($sformatf("read of %h: pready %b pslverr %b prdata %h, expected %h", address, apb_pready,
                       apb_pslverr, apb_prdata, expected));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Hold both resets from time 0, longer than four periods of either clock
    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    $display("reset: first low samples at clk edge %0d and pclk edge %0d", core_reset_edge, apb_reset_edge);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    rst_n = 1'b1;
    $display("reset: both released at %t", $realtime);
    repeat (SETTLE_PCLK_CYCLES) @(negedge pclk);

    // Registers read back their reset values
    apb_read(12'h000, ID_VALUE);
    apb_read(12'h004, 32'h0);
    $display("reset: ID and STATUS read back");

    // Core reset alone, then its release
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_ALONE_PCLK_CYCLES) @(negedge pclk);
    rst_n = 1'b1;
    repeat (SETTLE_PCLK_CYCLES) @(negedge pclk);
    apb_read(12'h004, 32'h0);
    $display("reset: core reset alone done");

    $display("reset: %0d core and %0d APB samples checked, %0d errors", core_samples, apb_samples, errors);
    if (core_samples == 0 || apb_samples == 0) begin
      report("no sample was checked");
    end
    if (errors == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $error("%0d outputs unknown after reset", errors);
      $display("RESET X CHECK FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $error("watchdog: the check did not end");
    $display("RESET X CHECK FAIL");
    $finish;
  end

endmodule

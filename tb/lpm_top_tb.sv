// Lookup engine testbench
`timescale 1ns/1ps

module lpm_top_tb;

  localparam int PIPELINES = 8;
  localparam int HEADER_WORDS = 12;
  localparam int MAX_CORE_LINES = 65536;
  localparam int MAX_APB_LINES = 65536;
  localparam int MAX_ROUTES = 16384;
  localparam int MAX_ERRORS = 10;
  localparam int PROGRESS_LINES = 10000;
  localparam int RESET_DEPTH = 6;
  localparam longint WATCHDOG_MARGIN_PS = 100000;

  typedef struct packed {
    logic [31:0] addr;
    logic [9:0] tag;
    logic [31:0] line;
    logic dropping;
  } transfer_t;

  // Design ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  logic [PIPELINES-1:0] req_valid;
  logic [PIPELINES-1:0][31:0] req_addr;
  logic [PIPELINES-1:0][9:0] req_tag;
  wire [PIPELINES-1:0] req_ready;
  wire [PIPELINES-1:0] rsp_valid;
  wire [PIPELINES-1:0][11:0] rsp_hop;
  wire [PIPELINES-1:0][9:0] rsp_tag;
  logic scan_en;
  logic [18:0] scan_in;
  wire [18:0] scan_out;

  // Case files, each with one spare word to catch a long file
  logic [31:0] header [0:HEADER_WORDS];
  logic [543:0] core_in [0:MAX_CORE_LINES];
  logic [255:0] core_out [0:MAX_CORE_LINES];
  logic [127:0] apb [0:MAX_APB_LINES];
  logic [127:0] route [0:MAX_ROUTES];

  // Run settings from the header
  string run;
  longint core_period;
  longint core_start;
  longint apb_period;
  longint apb_start;
  int core_lines;
  int apb_lines;
  int route_count;
  logic [31:0] figure_flags;
  int window_first;
  int window_last;
  int latency_pipeline;
  logic [9:0] latency_tag;

  // Process handshake
  // These start at 0 by declaration, so that a random start of the bench's variables cannot release the replay early.
  bit replay_start = 1'b0;
  bit core_done = 1'b0;
  bit apb_done = 1'b0;

  // Checker state
  int errors;
  string first_error;
  bit finished;
  int route_index [4096][$];
  transfer_t outstanding [PIPELINES][$];
  int transfers [PIPELINES];
  int results [PIPELINES];
  int dropped;
  int window_results;
  int latency_start;
  int latency_cycles;
  bit core_in_reset;
  int purge_line;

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

  // Error reporting
  task automatic fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR %s: %s", run, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("run %s: %0d errors, the first: %s", run, errors, first_error);
      $display("BENCH FAIL");
    end
    $finish;

    // Park the caller, because one simulator completes the time step after $finish
    #1ps;
  endtask

  task automatic check_value(input string kind, input int line, input string port, input logic [31:0] expected,
                             input logic [31:0] got);
    if (got !== expected) begin
      fail($sformatf("%s line %0d at %t: %s expected %0h got %0h", kind, line, $realtime, port, expected, got));
    end
  endtask

  // Time keeping, each replay process owns its clock
  task automatic wait_until(inout longint now, input longint target);
    if (target > now) begin
      #((target - now) * 1ps);
      now = target;
    end
  endtask

  // Whether a time falls on a clk edge
  function automatic bit edges_meet(input longint time_ps);
    longint phase;
    phase = ((time_ps - core_start) % core_period + core_period) % core_period;
    return phase == 0 || phase == core_period - core_period / 2;
  endfunction

  // Case loading
  task automatic load_case();
    string folder;
    string names [5] = '{"header.mem", "core_in.mem", "core_out.mem", "apb.mem", "route.mem"};
    folder = {"tests/cases/", run, "/"};

    // Every file must be there
    foreach (names[i]) begin
      int file;
      file = $fopen({folder, names[i]}, "r");
      if (file == 0) begin
        fail($sformatf("cannot read %s%s", folder, names[i]));
      end else begin
        $fclose(file);
      end
    end
    if (errors > 0) begin
      finish_run();
    end

    for (int i = 0; i <= HEADER_WORDS; i++) begin
      header[i] = '1;
    end
    $readmemh({folder, "header.mem"}, header);
    for (int i = 0; i < HEADER_WORDS; i++) begin
      if ($isunknown(header[i]) || header[i] == '1) begin
        fail($sformatf("%sheader.mem: word %0d missing or unreadable", folder, i));
        break;
      end
    end
    if (header[HEADER_WORDS] != '1) begin
      fail($sformatf("%sheader.mem: more than %0d words", folder, HEADER_WORDS));
    end
    if (errors > 0) begin
      finish_run();
    end

    core_period = longint'(header[0]);
    core_start = longint'(header[1]);
    apb_period = longint'(header[2]);
    apb_start = longint'(header[3]);
    core_lines = header[4];
    apb_lines = header[5];
    route_count = header[6];
    figure_flags = header[7];
    window_first = header[8];
    window_last = header[9];
    latency_pipeline = header[10];
    latency_tag = header[11][9:0];

    // Header sanity
    if (core_period < 2 || apb_period < 2) begin
      fail("header: clock periods must be at least 2 ps");
    end
    if (core_start < core_period / 2 || apb_start < apb_period / 2) begin
      fail("header: the first rising edge of a clock comes before its first falling edge");
    end
    if (core_lines < 1 || core_lines > MAX_CORE_LINES || apb_lines < 1 || apb_lines > MAX_APB_LINES) begin
      fail($sformatf("header: %0d core and %0d APB lines are outside 1 to %0d", core_lines, apb_lines, MAX_CORE_LINES));
    end
    if (route_count < 1 || route_count > MAX_ROUTES) begin
      fail($sformatf("header: %0d routes are outside 1 to %0d", route_count, MAX_ROUTES));
    end
    if (figure_flags[31:2] != 0) begin
      fail($sformatf("header: unknown figure flags %0h", figure_flags));
    end
    if (figure_flags[0] && (window_first > window_last || window_last >= core_lines)) begin
      fail($sformatf("header: throughput window %0d to %0d is outside the run", window_first, window_last));
    end
    if (figure_flags[1] && (latency_pipeline >= PIPELINES || header[11][31:10] != 0)) begin
      fail($sformatf("header: latency lookup pipeline %0d tag %0h is out of range", latency_pipeline, header[11]));
    end
    if (errors > 0) begin
      finish_run();
    end

    // Read each file between two guard words
    core_in[core_lines - 1] = '1;
    core_in[core_lines] = '1;
    core_out[core_lines - 1] = '1;
    core_out[core_lines] = '1;
    apb[apb_lines - 1] = '1;
    apb[apb_lines] = '1;
    route[route_count - 1] = '1;
    route[route_count] = '1;
    $readmemh({folder, "core_in.mem"}, core_in);
    $readmemh({folder, "core_out.mem"}, core_out);
    $readmemh({folder, "apb.mem"}, apb);
    $readmemh({folder, "route.mem"}, route);

    for (int k = 0; k < core_lines; k++) begin
      if ($isunknown(core_in[k]) || core_in[k][543:514] != 0) begin
        fail($sformatf("%score_in.mem: line %0d missing or has unnamed bits set", folder, k));
      end
      for (int p = 0; p < PIPELINES; p++) begin
        if (core_in[k][64 * p + 49 +: 15] != 0 || core_in[k][64 * p + 42 +: 6] != 0) begin
          fail($sformatf("%score_in.mem: line %0d has unnamed bits set in pipeline %0d", folder, k, p));
        end
      end
      if ($isunknown(core_out[k])) begin
        fail($sformatf("%score_out.mem: line %0d missing", folder, k));
      end
      for (int p = 0; p < PIPELINES; p++) begin
        if (core_out[k][32 * p + 24 +: 8] != 0) begin
          fail($sformatf("%score_out.mem: line %0d missing or has unnamed bits set", folder, k));
        end
      end
      if (errors > 0) begin
        break;
      end
    end
    if (core_in[core_lines] != '1 || core_out[core_lines] != '1) begin
      fail($sformatf("%score_in.mem or core_out.mem: more than %0d lines", folder, core_lines));
    end

    for (int m = 0; m < apb_lines; m++) begin
      if ($isunknown(apb[m]) || apb[m][127:99] != 0 || apb[m][63:49] != 0) begin
        fail($sformatf("%sapb.mem: line %0d missing or has unnamed bits set", folder, m));
        break;
      end
    end
    if (apb[apb_lines] != '1) begin
      fail($sformatf("%sapb.mem: more than %0d lines", folder, apb_lines));
    end

    for (int r = 0; r < route_count; r++) begin
      if ($isunknown(route[r]) || route[r][127:120] != 0 || route[r][79:76] != 0) begin
        fail($sformatf("%sroute.mem: route %0d missing or has unnamed bits set", folder, r));
        break;
      end
      if (route[r][31:0] > route[r][63:32] || route[r][99:80] > route[r][119:100]) begin
        fail($sformatf("%sroute.mem: route %0d has an empty range or window", folder, r));
        break;
      end
    end
    if (route[route_count] != '1) begin
      fail($sformatf("%sroute.mem: more than %0d routes", folder, route_count));
    end
    if (errors > 0) begin
      finish_run();
    end

    // Index the routes by their /12
    for (int r = 0; r < route_count; r++) begin
      for (int prefix = int'(route[r][31:20]); prefix <= int'(route[r][63:52]); prefix++) begin
        route_index[prefix].push_back(r);
      end
    end

    // No edge of one clock may meet an edge of the other
    for (int m = 0; m < apb_lines; m++) begin
      longint rise;
      rise = apb_start + m * apb_period;
      if (rise - apb_period / 2 > core_start + core_lines * core_period) begin
        break;
      end
      if (edges_meet(rise) || edges_meet(rise - apb_period / 2)) begin
        fail($sformatf("header: pclk edge near line %0d meets a clk edge", m));
        finish_run();
      end
    end
  endtask

  // Route check of a returned hop
  function automatic bit hop_allowed(input logic [31:0] addr, input int line, input logic [11:0] hop);
    for (int i = 0; i < route_index[addr[31:20]].size(); i++) begin
      int r;
      r = route_index[addr[31:20]][i];
      if (addr >= route[r][31:0] && addr <= route[r][63:32] && line >= int'(route[r][99:80])
          && line <= int'(route[r][119:100]) && hop == route[r][75:64]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Result against the outstanding transfers of its pipeline
  task automatic take_result(input int p, input int line);
    int match;
    int same_tag;
    match = -1;
    same_tag = -1;
    for (int i = 0; i < outstanding[p].size(); i++) begin
      if (outstanding[p][i].tag == rsp_tag[p]) begin
        if (same_tag < 0) begin
          same_tag = i;
        end
        if (match < 0 && hop_allowed(outstanding[p][i].addr, outstanding[p][i].line, rsp_hop[p])) begin
          match = i;
        end
      end
    end
    if (same_tag < 0) begin
      fail($sformatf("core line %0d at %t: lookup%0d result with tag %0h matches no outstanding lookup", line, $realtime, p,
                     rsp_tag[p]));
    end else if (match < 0) begin
      fail($sformatf("core line %0d at %t: lookup%0d hop %0h for tag %0h is in no route of address %0h transferred at core line %0d",
                     line, $realtime, p, rsp_hop[p], rsp_tag[p], outstanding[p][same_tag].addr, outstanding[p][same_tag].line));
      outstanding[p].delete(same_tag);
    end else begin
      outstanding[p].delete(match);
    end
    results[p]++;
    if (figure_flags[0] && line >= window_first && line <= window_last) begin
      window_results++;
    end
    if (figure_flags[1] && p == latency_pipeline && rsp_tag[p] == latency_tag && latency_start >= 0 && latency_cycles < 0) begin
      latency_cycles = line - latency_start;
    end
  endtask

  // Core line k, at the falling edge before rising edge k
  task automatic core_line(input int k);
    logic [543:0] stimulus;
    logic [255:0] expected;
    stimulus = core_in[k];
    expected = core_out[k];

    // Compare outputs
    if (stimulus[513]) begin
      for (int p = 0; p < PIPELINES; p++) begin
        if (req_ready[p] !== expected[32 * p + 23]) begin
          check_value("core", k, $sformatf("lookup%0d_req_ready", p), 32'(expected[32 * p + 23]), 32'(req_ready[p]));
        end
        if (rsp_valid[p] !== expected[32 * p + 22]) begin
          check_value("core", k, $sformatf("lookup%0d_rsp_valid", p), 32'(expected[32 * p + 22]), 32'(rsp_valid[p]));
        end
        if (rsp_tag[p] !== expected[32 * p + 12 +: 10]) begin
          check_value("core", k, $sformatf("lookup%0d_rsp_tag", p), 32'(expected[32 * p + 12 +: 10]), 32'(rsp_tag[p]));
        end
        if (rsp_hop[p] !== expected[32 * p +: 12]) begin
          check_value("core", k, $sformatf("lookup%0d_rsp_hop", p), 32'(expected[32 * p +: 12]), 32'(rsp_hop[p]));
        end
      end

      // Own checks of results, then of transfers
      for (int p = 0; p < PIPELINES; p++) begin
        if (rsp_valid[p] === 1'b1) begin
          take_result(p, k);
        end
      end
      for (int p = 0; p < PIPELINES; p++) begin
        if (stimulus[64 * p + 48] && req_ready[p] === 1'b1) begin
          outstanding[p].push_back('{addr: stimulus[64 * p +: 32], tag: stimulus[64 * p + 32 +: 10], line: k, dropping: 0});
          transfers[p]++;
          if (figure_flags[1] && p == latency_pipeline && stimulus[64 * p + 32 +: 10] == latency_tag && latency_start < 0) begin
            latency_start = k;
          end
        end
      end
    end

    // Drop the lookups in flight at a core reset
    // Their results may still leave until the reset reaches the result registers, five edges after the first low sample.
    if (!stimulus[512]) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        purge_line = k + RESET_DEPTH;
      end
      for (int p = 0; p < PIPELINES; p++) begin
        for (int i = 0; i < outstanding[p].size(); i++) begin
          outstanding[p][i].dropping = 1;
        end
      end
    end else begin
      core_in_reset = 0;
    end
    if (k == purge_line) begin
      for (int p = 0; p < PIPELINES; p++) begin
        for (int i = outstanding[p].size() - 1; i >= 0; i--) begin
          if (outstanding[p][i].dropping) begin
            outstanding[p].delete(i);
            dropped++;
          end
        end
      end
    end

    // Drive inputs
    rst_n = stimulus[512];
    for (int p = 0; p < PIPELINES; p++) begin
      req_addr[p] = stimulus[64 * p +: 32];
      req_tag[p] = stimulus[64 * p + 32 +: 10];
      req_valid[p] = stimulus[64 * p + 48];
    end

    if (k > 0 && k % PROGRESS_LINES == 0) begin
      $display("%s: core line %0d of %0d, %0d errors", run, k, core_lines, errors);
    end
  endtask

  // APB line m, at the falling edge before rising edge m
  task automatic apb_line(input int m);
    logic [127:0] stimulus;
    stimulus = apb[m];

    if (stimulus[48]) begin
      check_value("APB", m, "apb_prdata", stimulus[95:64], apb_prdata);
      check_value("APB", m, "apb_pready", 32'(stimulus[96]), 32'(apb_pready));
      check_value("APB", m, "apb_pslverr", 32'(stimulus[97]), 32'(apb_pslverr));
      check_value("APB", m, "apb_irq", 32'(stimulus[98]), 32'(apb_irq));
    end

    apb_pwdata = stimulus[31:0];
    apb_paddr = stimulus[43:32];
    apb_pwrite = stimulus[44];
    apb_penable = stimulus[45];
    apb_psel = stimulus[46];
    presetn = stimulus[47];
  endtask

  // Core clock and stimulus
  task automatic core_replay();
    longint now;
    now = 0;
    for (int k = 0; k < core_lines; k++) begin
      wait_until(now, core_start + k * core_period - core_period / 2);
      clk = 0;
      core_line(k);
      wait_until(now, core_start + k * core_period);
      clk = 1;
    end
  endtask

  // APB clock and stimulus
  task automatic apb_replay();
    longint now;
    now = 0;
    for (int m = 0; m < apb_lines; m++) begin
      wait_until(now, apb_start + m * apb_period - apb_period / 2);
      pclk = 0;
      apb_line(m);
      wait_until(now, apb_start + m * apb_period);
      pclk = 1;
    end
  endtask

  // Replay processes
  initial begin
    wait (replay_start);
    core_replay();
    core_done = 1;
  end

  initial begin
    wait (replay_start);
    apb_replay();
    apb_done = 1;
  end

  // Watchdog
  initial begin
    longint limit;
    wait (replay_start);
    limit = core_start + core_lines * core_period;
    if (apb_start + apb_lines * apb_period > limit) begin
      limit = apb_start + apb_lines * apb_period;
    end
    #((limit + WATCHDOG_MARGIN_PS) * 1ps);
    fail($sformatf("watchdog: the run passed %0d ps", limit + WATCHDOG_MARGIN_PS));
    finish_run();
  end

  // Main sequence
  initial begin
    real period_ns;
    int open;

    $timeformat(-12, 0, " ps", 0);
    errors = 0;
    first_error = "";
    finished = 0;
    dropped = 0;
    window_results = 0;
    latency_start = -1;
    latency_cycles = -1;
    core_in_reset = 0;
    purge_line = -1;
    for (int p = 0; p < PIPELINES; p++) begin
      transfers[p] = 0;
      results[p] = 0;
    end

    // Inputs idle with both resets asserted
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    req_valid = 0;
    req_addr = 0;
    req_tag = 0;
    scan_en = 0;
    scan_in = 0;

    run = "";
    if (!$value$plusargs("test=%s", run) || run == "") begin
      run = "none";
      fail("no run given: use +test=<run>");
      finish_run();
    end
    load_case();
    $display("%s: %0d core lines at %0d ps, %0d APB lines at %0d ps, %0d routes", run, core_lines, core_period,
             apb_lines, apb_period, route_count);

    // The clock that the caller asked for
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns * 1000.0 < 0.99 * core_period || period_ns * 1000.0 > 1.01 * core_period) begin
        fail($sformatf("+period_ns=%0.4f disagrees with the case's clk period of %0d ps", period_ns, core_period));
        finish_run();
      end
    end

    replay_start = 1;
    wait (core_done && apb_done);

    // Lookups that never returned
    open = 0;
    for (int p = 0; p < PIPELINES; p++) begin
      for (int i = 0; i < outstanding[p].size(); i++) begin
        if (!outstanding[p][i].dropping) begin
          open++;
          if (open <= 3) begin
            fail($sformatf("lookup%0d tag %0h, address %0h, transferred at core line %0d, has no result", p,
                           outstanding[p][i].tag, outstanding[p][i].addr, outstanding[p][i].line));
          end
        end
      end
    end
    if (open > 3) begin
      $display("%s: %0d more lookups without a result", run, open - 3);
    end

    // Summary and figures
    for (int p = 0; p < PIPELINES; p++) begin
      $display("%s: lookup%0d %0d transfers, %0d results", run, p, transfers[p], results[p]);
    end
    $display("%s: %0d lookups dropped by core resets, %0d errors", run, dropped, errors);
    if (figure_flags[0]) begin
      $display("FIGURE lookups_per_cycle %.3f", real'(window_results) / real'(window_last - window_first + 1));
    end
    if (figure_flags[1]) begin
      if (latency_cycles < 0) begin
        fail($sformatf("lookup%0d tag %0h: no latency measured", latency_pipeline, latency_tag));
      end else begin
        $display("FIGURE two_line_latency_cycles %0d", latency_cycles);
      end
    end
    finish_run();
  end

endmodule

// Clock gate enables after reset
`timescale 1ns / 1ps

package reset_gate_pkg;

  import lpm_pkg::*;

  localparam int CORE_RESET_EDGES = 5;
  localparam int APB_RESET_EDGES = 3;
  localparam int MAX_REPORTS = 10;
  localparam int PHASES = 3;

  string phase_name [PHASES] = '{"both resets", "core reset alone", "APB reset alone"};

  int phase = -1;
  bit core_reset_in_phase;
  bit apb_reset_in_phase;
  int core_edges = 0;
  int apb_edges = 0;
  int core_low_edge = -1;
  int apb_low_edge = -1;

  int gates = 0;
  int top_gates = 0;
  int slice_gates [SLICES];
  int phase_gates [PHASES];
  longint phase_samples [PHASES];
  int phase_errors [PHASES];
  int phase_unknown_gates [PHASES];
  int errors = 0;
  int reports = 0;
  bit unknown_gates [string];

  // Find the slice that holds a gate, or -1 at the top
  function automatic int slice_of(string gate);
    string marker = ".u_slice_";
    for (int i = 0; i + marker.len() < gate.len(); i++) begin
      if (gate.substr(i, i + marker.len() - 1) == marker) begin
        return gate.getc(i + marker.len()) - "0";
      end
    end
    return -1;
  endfunction

  // Enroll a gate from its probe's path
  function automatic string enroll(string probe);
    string gate = probe;
    int slice;
    for (int i = probe.len() - 1; i > 0; i--) begin
      if (probe.getc(i) == ".") begin
        gate = probe.substr(0, i - 1);
        break;
      end
    end
    gates++;
    slice = slice_of(gate);
    if (slice >= 0 && slice < SLICES) begin
      slice_gates[slice]++;
    end else begin
      top_gates++;
    end
    return gate;
  endfunction

  // The window opens a few edges after the last low sample of each reset of the phase
  function automatic bit window_open();
    if (phase < 0) return 1'b0;
    if (core_reset_in_phase && (core_low_edge < 0 || core_edges <= core_low_edge + CORE_RESET_EDGES)) return 1'b0;
    if (apb_reset_in_phase && (apb_low_edge < 0 || apb_edges <= apb_low_edge + APB_RESET_EDGES)) return 1'b0;
    return 1'b1;
  endfunction

  // Report the first unknown sample of each gate in each phase
  function automatic void check(string gate, logic enable, ref int sampled_phase, ref int reported_phase);
    if (sampled_phase != phase) begin
      sampled_phase = phase;
      phase_gates[phase]++;
    end
    phase_samples[phase]++;
    if ($isunknown(enable)) begin
      errors++;
      phase_errors[phase]++;
      unknown_gates[gate] = 1'b1;
      if (reported_phase != phase) begin
        reported_phase = phase;
        phase_unknown_gates[phase]++;
        reports++;
        if (reports <= MAX_REPORTS) begin
          $display("ERROR %t: %s enable is %b in %s", $realtime, gate, enable, phase_name[phase]);
        end
      end
    end
  endfunction

endpackage

// Probe bound into every clock gate cell
// The enable is sampled at each falling edge of the gate's own clock. Every
// enable comes from registers of that clock and the bench holds its inputs
// still, so this is the value that the next rising edge latches.
module reset_gate_probe (
  input logic CLK,
  input logic ENA
);

  string gate;
  int sampled_phase = -1;
  int reported_phase = -1;

  initial gate = reset_gate_pkg::enroll($sformatf("%m"));

  always @(negedge CLK) begin
    if (reset_gate_pkg::window_open()) begin
      reset_gate_pkg::check(gate, ENA, sampled_phase, reported_phase);
    end
  end

endmodule

module reset_gate_x_tb;

  import lpm_pkg::*;
  import reset_gate_pkg::*;

  localparam real CLK_PERIOD_NS = 0.952;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 0.31;
  localparam int RESET_PCLK_CYCLES = 6;
  localparam int ALONE_PCLK_CYCLES = 5;
  localparam int SETTLE_PCLK_CYCLES = 20;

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
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  `define LOOKUP_PORTS(n) \
    logic lookup``n``_req_valid = 1'b0; \
    logic [31:0] lookup``n``_req_addr = '0; \
    logic [9:0] lookup``n``_req_tag = '0; \
    wire lookup``n``_req_ready; \
    wire lookup``n``_rsp_valid; \
    wire [11:0] lookup``n``_rsp_hop; \
    wire [9:0] lookup``n``_rsp_tag;

  `LOOKUP_PORTS(0)
  `LOOKUP_PORTS(1)
  `LOOKUP_PORTS(2)
  `LOOKUP_PORTS(3)
  `LOOKUP_PORTS(4)
  `LOOKUP_PORTS(5)
  `LOOKUP_PORTS(6)
  `LOOKUP_PORTS(7)

  lpm_top dut (.*);

  // Gates of the design by level, from the parameters of lpm_pkg, written
  // only here
  // A slice gates the fields and the row of each context and each result
  // queue entry (lpm_context_file, lpm_result_queue), and its bank read data
  // through RETURN_CLONES clones (lpm_range_bank). The top gates each slice's
  // crossbar line through RETURN_CLONES clones (lpm_response_crossbar), the
  // update copy's command fields through one gate and its line data through
  // COPY_DATA_CLONES clones (lpm_update_core), and the APB staging registers
  // of the line, the word and each APB word of the line data
  // (lpm_update_apb), the width of an APB word being that of the write data.
  localparam int APB_WORD_BITS = $bits(apb_pwdata);
  localparam int SLICE_CONTEXT_GATES = 3 * CONTEXTS;
  localparam int SLICE_READ_GATES = RETURN_CLONES;
  localparam int DESIGN_SLICE_GATES = SLICE_CONTEXT_GATES + SLICE_READ_GATES;
  localparam int TOP_LINE_GATES = SLICES * RETURN_CLONES;
  localparam int TOP_COPY_GATES = 1 + COPY_DATA_CLONES;
  localparam int TOP_STAGING_GATES = 2 + LINE_WIDTH / APB_WORD_BITS;
  localparam int DESIGN_TOP_GATES = TOP_LINE_GATES + TOP_COPY_GATES + TOP_STAGING_GATES;

  // Probe every clock gate cell, of the RTL wrappers and of the netlists alike
  bind ICGx8DC_ASAP7_75t_SL reset_gate_probe u_reset_probe (.CLK(CLK), .ENA(ENA));

  // Run both clocks so that no edge of one meets an edge of the other
  initial forever #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // Count edges and note the last that samples each reset low
  always @(posedge clk) begin
    if (rst_n === 1'b0) core_low_edge = core_edges;
    core_edges++;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) apb_low_edge = apb_edges;
    apb_edges++;
  end

  // Start a phase, its window shut until each of its resets is sampled low
  task automatic start_phase(input int next, input bit core_reset, input bit apb_reset);
    if (core_reset) core_low_edge = -1;
    if (apb_reset) apb_low_edge = -1;
    core_reset_in_phase = core_reset;
    apb_reset_in_phase = apb_reset;
    phase = next;
  endtask

  // Close the window and report the phase
  task automatic end_phase();
    $display("reset gate: %s: %0d of %0d gates in %0d samples, %0d unknown in %0d %s", phase_name[phase],
             phase_gates[phase], gates, phase_samples[phase], phase_errors[phase], phase_unknown_gates[phase],
             phase_unknown_gates[phase] == 1 ? "gate" : "gates");
    phase = -1;
  endtask

  // Compare the enrolled gates with the design and the netlist text
  task automatic check_counts();
    int netlist_slice_gates;
    int netlist_top_gates;
    bit counts_match = 1'b1;
    string per_slice = "";

    for (int s = 0; s < SLICES; s++) begin
      per_slice = $sformatf("%s%s%0d", per_slice, s == 0 ? "" : " ", slice_gates[s]);
    end
    $display("reset gate: %0d gates checked, %0d at the top and %s in slices 0 to %0d", gates, top_gates,
             per_slice, SLICES - 1);
    $display("reset gate: the design holds %0d, %0d at the top (%0d line, %0d copy, %0d staging) and %0d in each slice (%0d context, %0d read)",
             SLICES * DESIGN_SLICE_GATES + DESIGN_TOP_GATES, DESIGN_TOP_GATES, TOP_LINE_GATES, TOP_COPY_GATES,
             TOP_STAGING_GATES, DESIGN_SLICE_GATES, SLICE_CONTEXT_GATES, SLICE_READ_GATES);
    if (top_gates != DESIGN_TOP_GATES) counts_match = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_gates[s] != DESIGN_SLICE_GATES) counts_match = 1'b0;
    end
    if ($value$plusargs("netlist_slice_gates=%d", netlist_slice_gates)) begin
      $display("reset gate: the slice netlist holds %0d", netlist_slice_gates);
      if (netlist_slice_gates != DESIGN_SLICE_GATES) counts_match = 1'b0;
    end
    if ($value$plusargs("netlist_top_gates=%d", netlist_top_gates)) begin
      $display("reset gate: the top netlist holds %0d", netlist_top_gates);
      if (netlist_top_gates != DESIGN_TOP_GATES) counts_match = 1'b0;
    end
    if (!counts_match) begin
      errors++;
      $display("ERROR: the gates checked differ from the gates of the design");
    end
    for (int p = 0; p < PHASES; p++) begin
      if (phase_gates[p] != gates || gates == 0) begin
        errors++;
        $display("ERROR: %0d of %0d gates were sampled in %s", phase_gates[p], gates, phase_name[p]);
      end
    end
  endtask

  // List every gate whose enable was unknown in any phase, one a line, in
  // the file that +unknown_gates names
  task automatic write_unknown_gates();
    string path;
    int file;
    if (!$value$plusargs("unknown_gates=%s", path)) return;
    file = $fopen(path, "w");
    if (file == 0) begin
      errors++;
      $display("ERROR: cannot write %s", path);
      return;
    end
    foreach (unknown_gates[gate]) $fdisplay(file, "%s", gate);
    $fclose(file);
    $display("reset gate: %0d gates with an unknown enable listed in %s", unknown_gates.num(), path);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Hold both resets from time 0, then release the APB side first
    start_phase(0, 1'b1, 1'b1);
    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    rst_n = 1'b1;
    $display("reset gate: both resets released at %t", $realtime);
    repeat (SETTLE_PCLK_CYCLES) @(negedge pclk);
    end_phase();

    // Apply the core reset alone
    @(negedge clk);
    start_phase(1, 1'b1, 1'b0);
    rst_n = 1'b0;
    repeat (ALONE_PCLK_CYCLES) @(negedge pclk);
    rst_n = 1'b1;
    $display("reset gate: core reset released at %t", $realtime);
    repeat (SETTLE_PCLK_CYCLES) @(negedge pclk);
    end_phase();

    // Apply the APB reset alone
    @(negedge pclk);
    start_phase(2, 1'b0, 1'b1);
    presetn = 1'b0;
    repeat (ALONE_PCLK_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    $display("reset gate: APB reset released at %t", $realtime);
    repeat (SETTLE_PCLK_CYCLES) @(negedge pclk);
    end_phase();

    check_counts();
    write_unknown_gates();
    if (errors == 0) begin
      $display("RESET GATE CHECK PASS");
    end else begin
      $error("faults in the clock gate check: %0d", errors);
      $display("RESET GATE CHECK FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $error("watchdog: the check did not end");
    $display("RESET GATE CHECK FAIL");
    $finish;
  end

endmodule

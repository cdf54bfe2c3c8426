ECO revision of the RTL, written by make eco-diff from build/eco/tree and applied by make eco-tree
diff -ruN -x __pycache__ base/rtl/lpm_bank_allocator.sv tree/rtl/lpm_bank_allocator.sv
--- base/rtl/lpm_bank_allocator.sv
+++ tree/rtl/lpm_bank_allocator.sv
@@ -14,6 +14,7 @@
   input  logic                               line_request,
   input  logic [2:0]                         line_request_bank,
   input  logic [ROW_BITS-1:0]                line_request_row,
+  input  logic                               withheld,
   output logic [SLICES-1:0][SLICES-1:0]      ahead,
   output logic                               line_grant,
   output logic                               range_en,
@@ -37,7 +38,8 @@
     end
   end
 
-  assign any_request = |request;
+  // A withheld bank sees no request, so only the line write can take it
+  assign any_request = |request && !withheld;
 
   // Order the slices from the one after the pointer
   // after_pointer holds the slices numbered above the last winner. Slice o is
diff -ruN -x __pycache__ base/rtl/lpm_top.sv tree/rtl/lpm_top.sv
--- base/rtl/lpm_top.sv
+++ tree/rtl/lpm_top.sv
@@ -131,6 +131,8 @@
   logic [WORD_INDEX_BITS-1:0]        staged_word;
   logic [LINE_WIDTH-1:0]             staged_data;
   logic                              hold_level;
+  logic                              withhold;
+  logic [BANKS-1:0]                  withheld_bank;
 
   // Resets
   lpm_reset_pipeline u_reset (
@@ -370,11 +372,23 @@
     .scan_out         (scan_out[15:14])
   );
 
-  // Mask the slice requests
-  // A withheld bank enters here, selected by bank_req_bank beside the
-  // compares, so it costs at most one gate. The compares keep bank_req_valid,
-  // because a withheld bank withholds every slice that asks for it.
-  assign slice_request = bank_req_valid;
+  // Decode the withheld bank
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      withheld_bank[b] = withhold && line_request_bank == 3'(b);
+    end
+  end
+
+  // Mask the slice requests for the grants
+  // The withheld bank is selected by bank_req_bank beside the compares, so it
+  // costs one gate. The compares keep bank_req_valid, because a withheld bank
+  // withholds every slice that asks for it. The allocators take the unmasked
+  // requests and mask only their bank's any_request.
+  always_comb begin
+    for (int s = 0; s < SLICES; s++) begin
+      slice_request[s] = bank_req_valid[s] && !withheld_bank[bank_req_bank[s]];
+    end
+  end
 
   // Bank allocators
   lpm_bank_allocator #(
@@ -382,13 +396,14 @@
   ) u_alloc_0 (
     .clk               (clk),
     .reset_n           (core_reset_n),
-    .slice_request     (slice_request),
+    .slice_request     (bank_req_valid),
     .slice_bank        (bank_req_bank),
     .slice_row         (bank_req_row),
     .slice_grant       (bank_grant),
     .line_request      (line_request),
     .line_request_bank (line_request_bank),
     .line_request_row  (line_request_row),
+    .withheld          (withheld_bank[0]),
     .ahead             (bank_ahead[0]),
     .line_grant        (line_grants[0]),
     .range_en          (range_en[0]),
@@ -402,13 +417,14 @@
   ) u_alloc_1 (
     .clk               (clk),
     .reset_n           (core_reset_n),
-    .slice_request     (slice_request),
+    .slice_request     (bank_req_valid),
     .slice_bank        (bank_req_bank),
     .slice_row         (bank_req_row),
     .slice_grant       (bank_grant),
     .line_request      (line_request),
     .line_request_bank (line_request_bank),
     .line_request_row  (line_request_row),
+    .withheld          (withheld_bank[1]),
     .ahead             (bank_ahead[1]),
     .line_grant        (line_grants[1]),
     .range_en          (range_en[1]),
@@ -422,13 +438,14 @@
   ) u_alloc_2 (
     .clk               (clk),
     .reset_n           (core_reset_n),
-    .slice_request     (slice_request),
+    .slice_request     (bank_req_valid),
     .slice_bank        (bank_req_bank),
     .slice_row         (bank_req_row),
     .slice_grant       (bank_grant),
     .line_request      (line_request),
     .line_request_bank (line_request_bank),
     .line_request_row  (line_request_row),
+    .withheld          (withheld_bank[2]),
     .ahead             (bank_ahead[2]),
     .line_grant        (line_grants[2]),
     .range_en          (range_en[2]),
@@ -442,13 +459,14 @@
   ) u_alloc_3 (
     .clk               (clk),
     .reset_n           (core_reset_n),
-    .slice_request     (slice_request),
+    .slice_request     (bank_req_valid),
     .slice_bank        (bank_req_bank),
     .slice_row         (bank_req_row),
     .slice_grant       (bank_grant),
     .line_request      (line_request),
     .line_request_bank (line_request_bank),
     .line_request_row  (line_request_row),
+    .withheld          (withheld_bank[3]),
     .ahead             (bank_ahead[3]),
     .line_grant        (line_grants[3]),
     .range_en          (range_en[3]),
@@ -462,13 +480,14 @@
   ) u_alloc_4 (
     .clk               (clk),
     .reset_n           (core_reset_n),
-    .slice_request     (slice_request),
+    .slice_request     (bank_req_valid),
     .slice_bank        (bank_req_bank),
     .slice_row         (bank_req_row),
     .slice_grant       (bank_grant),
     .line_request      (line_request),
     .line_request_bank (line_request_bank),
     .line_request_row  (line_request_row),
+    .withheld          (withheld_bank[4]),
     .ahead             (bank_ahead[4]),
     .line_grant        (line_grants[4]),
     .range_en          (range_en[4]),
@@ -482,13 +501,14 @@
   ) u_alloc_5 (
     .clk               (clk),
     .reset_n           (core_reset_n),
-    .slice_request     (slice_request),
+    .slice_request     (bank_req_valid),
     .slice_bank        (bank_req_bank),
     .slice_row         (bank_req_row),
     .slice_grant       (bank_grant),
     .line_request      (line_request),
     .line_request_bank (line_request_bank),
     .line_request_row  (line_request_row),
+    .withheld          (withheld_bank[5]),
     .ahead             (bank_ahead[5]),
     .line_grant        (line_grants[5]),
     .range_en          (range_en[5]),
@@ -502,13 +522,14 @@
   ) u_alloc_6 (
     .clk               (clk),
     .reset_n           (core_reset_n),
-    .slice_request     (slice_request),
+    .slice_request     (bank_req_valid),
     .slice_bank        (bank_req_bank),
     .slice_row         (bank_req_row),
     .slice_grant       (bank_grant),
     .line_request      (line_request),
     .line_request_bank (line_request_bank),
     .line_request_row  (line_request_row),
+    .withheld          (withheld_bank[6]),
     .ahead             (bank_ahead[6]),
     .line_grant        (line_grants[6]),
     .range_en          (range_en[6]),
@@ -522,13 +543,14 @@
   ) u_alloc_7 (
     .clk               (clk),
     .reset_n           (core_reset_n),
-    .slice_request     (slice_request),
+    .slice_request     (bank_req_valid),
     .slice_bank        (bank_req_bank),
     .slice_row         (bank_req_row),
     .slice_grant       (bank_grant),
     .line_request      (line_request),
     .line_request_bank (line_request_bank),
     .line_request_row  (line_request_row),
+    .withheld          (withheld_bank[7]),
     .ahead             (bank_ahead[7]),
     .line_grant        (line_grants[7]),
     .range_en          (range_en[7]),
@@ -605,6 +627,7 @@
     .update_wdata      (update_wdata),
     .table_we          (table_we),
     .table_word        (table_word),
+    .withhold          (withhold),
     .hold_level        (hold_level)
   );
 
diff -ruN -x __pycache__ base/rtl/lpm_update_core.sv tree/rtl/lpm_update_core.sv
--- base/rtl/lpm_update_core.sv
+++ tree/rtl/lpm_update_core.sv
@@ -20,6 +20,7 @@
   output logic [LINE_WIDTH-1:0]      update_wdata,
   output logic                       table_we,
   output logic [WORD_INDEX_BITS-1:0] table_word,
+  output logic                       withhold,
   output logic                       hold_level
 );
 
@@ -42,6 +43,8 @@
   logic                       drain_wait;
   logic                       drain;
   logic                       drain_done;
+  logic                       line_waiting;
+  logic [3:0]                 wait_count;
   logic                       copy_clk;
   logic                       copy_enable;
   logic [COPY_DATA_CLONES-1:0] copy_data_clk;
@@ -156,6 +159,30 @@
     end
   end
 
+  // Count the cycles a line write waits for its bank
+  // The count wraps at the sixteenth waiting cycle, which loads withhold for
+  // the next cycle. The allocator then sees no slice on that bank, so the
+  // write is granted in that cycle and the count stays clear.
+  assign line_waiting = line_request && !line_grant;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      wait_count <= '0;
+      withhold <= 1'b0;
+    end else begin
+      wait_count <= line_waiting ? wait_count + 4'd1 : '0;
+      withhold <= line_waiting && wait_count == 4'd15;
+    end
+  end
+
+  // Check that a withheld bank takes the write
+  always_ff @(posedge clk) begin
+    if (reset_n && withhold) begin
+      withheld_write_granted: assert (line_grant)
+        else $error("line write not granted in its withhold cycle");
+    end
+  end
+
   // Pipe the table write to every slice
   always_ff @(posedge clk) begin
     if (!reset_n) begin

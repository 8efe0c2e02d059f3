diff -ruN a/rtl/linosa_sce.sv b/rtl/linosa_sce.sv
--- a/rtl/linosa_sce.sv
+++ b/rtl/linosa_sce.sv
@@ -74,7 +74,7 @@
   logic                             enable;
   logic                             core_req;
   logic [1:0]                       core_request;
-  logic [1:0]                       core_counter;
+  logic [2:0]                       core_counter;
   logic [7:0]                       core_row;
   logic [2:0]                       core_replica;
   logic [ROW_BITS-1:0]              core_wdata;
@@ -96,6 +96,7 @@
   logic                             beat_taken;
   logic [3:0]                       beat_bytes;
   logic [4:0]                       bytes_out_added;
+  logic [3:0]                       escapes_added;
 
   sce_reg_port u_reg_port (
     .clk            (cfg_clk),
@@ -148,7 +149,8 @@
     .strings_added   (strings_added),
     .beat_taken      (beat_taken),
     .beat_bytes      (beat_bytes),
-    .bytes_out_added (bytes_out_added)
+    .bytes_out_added (bytes_out_added),
+    .escapes_added   (escapes_added)
   );
 
   // --------------------------------------------------------------------------
@@ -207,11 +209,13 @@
     .scanning        (scanning),
     .keeping_pace    (keeping_pace),
     .sel             (sel),
+    .escape          (place.escape),
     .m_len_data      (m_len_data),
     .m_len_valid     (len_valid_flop),
     .m_len_ready     (m_len_ready),
     .strings_added   (strings_added),
-    .bytes_out_added (bytes_out_added)
+    .bytes_out_added (bytes_out_added),
+    .escapes_added   (escapes_added)
   );
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/sce_len_path.sv b/rtl/sce_len_path.sv
--- a/rtl/sce_len_path.sv
+++ b/rtl/sce_len_path.sv
@@ -32,6 +32,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  select_t     sel,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [OFFSETS-1:0] escape,
 
   // Oldest compressed length, registered
   output logic        head_valid,
@@ -42,7 +43,8 @@
 
   // Counts
   output logic [3:0]  strings_added,
-  output logic [4:0]  bytes_out_added
+  output logic [4:0]  bytes_out_added,
+  output logic [3:0]  escapes_added
 );
 
   localparam int FIFO_BITS = $clog2(LEN_FIFO);
@@ -227,6 +229,10 @@
 
   assign bytes_out_added = (ends.valid & ~ends.ends_only) ? window_total : 5'd0;
 
+  // Escapes on the selected path of the same windows: each adds two bytes to
+  // window_total, so bytes_out_added = codes + 2 x escapes_added
+  assign escapes_added = (ends.valid & ~ends.ends_only) ? 4'($countones(escape)) : 4'd0;
+
   // --------------------------------------------------------------------------
   // Lengths registered at E9
   // --------------------------------------------------------------------------
diff -ruN a/rtl/sce_pkg.sv b/rtl/sce_pkg.sv
--- a/rtl/sce_pkg.sv
+++ b/rtl/sce_pkg.sv
@@ -95,7 +95,7 @@
   localparam int READ_STAGES   = 2;    // registers on the table read-back chain
 
   // Register map
-  localparam logic [31:0] BLOCK_ID      = 32'h5CE0_0100;
+  localparam logic [31:0] BLOCK_ID      = 32'h5CE0_0101;   // revision B1
   localparam logic [15:0] ADDR_ID       = 16'h0000;
   localparam logic [15:0] ADDR_CTRL     = 16'h0004;
   localparam logic [15:0] ADDR_STATUS   = 16'h0008;
@@ -103,6 +103,7 @@
   localparam logic [15:0] ADDR_COMMAND  = 16'h0014;
   localparam logic [15:0] ADDR_DATA0    = 16'h0020;
   localparam logic [15:0] ADDR_COLUMNS  = 16'h0030;
+  localparam logic [15:0] ADDR_ESCAPES  = 16'h0040;
 
   // Request codes across the crossing
   localparam logic [1:0] REQUEST_WRITE   = 2'd1;
diff -ruN a/rtl/sce_reg_core.sv b/rtl/sce_reg_core.sv
--- a/rtl/sce_reg_core.sv
+++ b/rtl/sce_reg_core.sv
@@ -13,7 +13,7 @@
   // Request from the register port, held until acknowledged
   input  logic                             core_req,
   input  logic [1:0]                       core_request,
-  input  logic [1:0]                       core_counter,
+  input  logic [2:0]                       core_counter,
   input  logic [7:0]                       core_row,
   input  logic [2:0]                       core_replica,
   input  logic [ROW_BITS-1:0]              core_wdata,
@@ -39,7 +39,8 @@
   input  logic [3:0]                       strings_added,
   input  logic                             beat_taken,
   input  logic [3:0]                       beat_bytes,
-  input  logic [4:0]                       bytes_out_added
+  input  logic [4:0]                       bytes_out_added,
+  input  logic [3:0]                       escapes_added
 );
 
   typedef enum logic [2:0] {
@@ -76,28 +77,41 @@
   // higher byte keeps its successor and an all-ones flag ready, so that no
   // carry runs the full width in one cycle.
   localparam int SEGMENTS = COUNTER_BITS / 8;
+  localparam int COUNTERS = 5;
 
-  logic [3:0][4:0]              step;
-  logic [3:0][COUNTER_BITS-1:0] totals;
+  logic [3:0][4:0]                       step;
+  logic [3:0]                            escape_step;
+  logic [COUNTERS-1:0][COUNTER_BITS-1:0] totals;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      step <= '0;
+      step        <= '0;
+      escape_step <= '0;
     end else begin
       step[0] <= 5'(column_done);
       step[1] <= 5'(strings_added);
       step[2] <= beat_taken ? 5'(beat_bytes) : 5'd0;
       step[3] <= bytes_out_added;
+      escape_step <= escapes_added;
     end
   end
 
-  for (genvar index = 0; index < 4; index++) begin : g_count
+  // Counter 4, ESCAPES, steps by at most 8 and takes its step from a register
+  // of its own
+  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
+    logic [4:0]                increment;
     logic [8:0]                low_sum;
     logic [SEGMENTS-1:0][7:0]  segment;
     logic [SEGMENTS-1:1][7:0]  successor;
     logic [SEGMENTS-2:0]       carry;
 
-    assign low_sum  = {1'b0, segment[0]} + 9'(step[index]);
+    if (index < 4) begin : g_step
+      assign increment = step[index];
+    end else begin : g_escape_step
+      assign increment = 5'(escape_step);
+    end
+
+    assign low_sum  = {1'b0, segment[0]} + 9'(increment);
     assign carry[0] = low_sum[8];
 
     always_ff @(posedge clk) begin
@@ -146,7 +160,7 @@
   // served half.
   core_state_t             state;
   logic [1:0]              request;
-  logic [1:0]              counter;
+  logic [2:0]              counter;
   logic [2:0]              replica;
   logic                    capture;
   logic                    table_access;
@@ -233,7 +247,7 @@
   end
 
   // One row register holds the write data, the row read or the count
-  assign count = totals[counter];
+  assign count = counter[2] ? totals[4] : totals[counter[1:0]];
 
   assign data_load = capture | ((state == CORE_DECODE) & (request == REQUEST_COUNTER)) | (state == CORE_CAPTURE);
 
diff -ruN a/rtl/sce_reg_port.sv b/rtl/sce_reg_port.sv
--- a/rtl/sce_reg_port.sv
+++ b/rtl/sce_reg_port.sv
@@ -24,7 +24,7 @@
   // Request to the core, held until it is acknowledged
   output logic                core_req,
   output logic [1:0]          core_request,
-  output logic [1:0]          core_counter,
+  output logic [2:0]          core_counter,
   output logic [7:0]          core_row,
   output logic [2:0]          core_replica,
   output logic [ROW_BITS-1:0] core_wdata,
@@ -97,6 +97,7 @@
   logic        is_command;
   logic        is_data;
   logic        is_counter;
+  logic        is_escapes;
   logic [1:0]  data_word;
   logic        needs_core;
   logic [1:0]  request;
@@ -105,7 +106,8 @@
   assign is_index   = addr_seen == ADDR_INDEX;
   assign is_command = addr_seen == ADDR_COMMAND;
   assign is_data    = (addr_seen[15:4] == ADDR_DATA0[15:4]) & (addr_seen[1:0] == 2'd0);
-  assign is_counter = (addr_seen[15:4] == ADDR_COLUMNS[15:4]) & (addr_seen[1:0] == 2'd0);
+  assign is_escapes = addr_seen == ADDR_ESCAPES;
+  assign is_counter = ((addr_seen[15:4] == ADDR_COLUMNS[15:4]) & (addr_seen[1:0] == 2'd0)) | is_escapes;
   assign data_word  = addr_seen[3:2];
 
   always_comb begin
@@ -193,7 +195,7 @@
       core_counter <= '0;
     end else begin
       core_request <= request;
-      core_counter <= addr_seen[3:2];
+      core_counter <= is_escapes ? 3'd4 : {1'b0, addr_seen[3:2]};
     end
   end
 
diff -ruN a/rtl/sce_string_ctrl.sv b/rtl/sce_string_ctrl.sv
--- a/rtl/sce_string_ctrl.sv
+++ b/rtl/sce_string_ctrl.sv
@@ -25,6 +25,7 @@
 
   // Select stage result at E8
   input  select_t      sel,
+  input  logic [OFFSETS-1:0] escape,
 
   // Compressed lengths
   output logic [31:0]  m_len_data,
@@ -33,7 +34,8 @@
 
   // Counts
   output logic [3:0]   strings_added,
-  output logic [4:0]   bytes_out_added
+  output logic [4:0]   bytes_out_added,
+  output logic [3:0]   escapes_added
 );
 
   // --------------------------------------------------------------------------
@@ -158,13 +160,15 @@
     .entry_popped    (entry_popped),
     .wide_released   (wide_released),
     .sel             (sel),
+    .escape          (escape),
     .head_valid      (head_valid),
     .head_length     (head_length),
     .head_last       (head_last),
     .fifo_tight     (fifo_tight),
     .head_exit       (head_exit),
     .strings_added   (strings_added),
-    .bytes_out_added (bytes_out_added)
+    .bytes_out_added (bytes_out_added),
+    .escapes_added   (escapes_added)
   );
 
   sce_len_output u_len_output (

diff -ruN a/rtl/linosa_sce.sv b/rtl/linosa_sce.sv
--- a/rtl/linosa_sce.sv
+++ b/rtl/linosa_sce.sv
@@ -85,6 +85,7 @@
   logic                             len_error;
   logic                             reg_ack_flop;
   logic                             tbl_req;
+  logic                             tbl_req_next;
   logic                             tbl_we;
   logic [7:0]                       tbl_addr;
   logic [ROW_BITS-1:0]              tbl_wdata;
@@ -140,6 +141,7 @@
     .enable          (enable),
     .idle            (idle),
     .tbl_req         (tbl_req),
+    .tbl_req_next    (tbl_req_next),
     .tbl_we          (tbl_we),
     .tbl_addr        (tbl_addr),
     .tbl_wdata       (tbl_wdata),
@@ -227,16 +229,17 @@
     sce_lookup_unit #(
       .OFFSET (offset)
     ) u_lookup (
-      .clk       (core_clk),
-      .rst_n     (core_rst_sync_n),
-      .scan_en   (scan_en),
-      .win       (win),
-      .tbl_req   (tbl_req),
-      .tbl_we    (tbl_we),
-      .tbl_addr  (tbl_addr),
-      .tbl_wdata (tbl_wdata),
-      .row_rdata (row_rdata[offset]),
-      .match     (match[offset])
+      .clk          (core_clk),
+      .rst_n        (core_rst_sync_n),
+      .scan_en      (scan_en),
+      .win          (win),
+      .tbl_req      (tbl_req),
+      .tbl_req_next (tbl_req_next),
+      .tbl_we       (tbl_we),
+      .tbl_addr     (tbl_addr),
+      .tbl_wdata    (tbl_wdata),
+      .row_rdata    (row_rdata[offset]),
+      .match        (match[offset])
     );
   end
 
diff -ruN a/rtl/sce_len_output.sv b/rtl/sce_len_output.sv
--- a/rtl/sce_len_output.sv
+++ b/rtl/sce_len_output.sv
@@ -39,6 +39,7 @@
   logic        slice_ready;
   logic        draining;
   logic [31:0] store_data;
+  logic        store_ce;
 
   assign store_count = store_write - store_read;
   assign store_empty = store_count == '0;
@@ -58,13 +59,19 @@
   assign head_exit   = to_slice | to_store;
   assign store_hold  = draining;
 
+  // The store's clock is gated by its exact ce, so it runs only while a
+  // stall fills or drains the store
+  assign store_ce = to_store | store_fetch;
+
   sce_sram_256x32 u_store (
-    .clk   (clk),
-    .ce    (to_store | store_fetch),
-    .we    (to_store),
-    .addr  (to_store ? store_write[7:0] : store_read[7:0]),
-    .wdata ({head_last, head_length}),
-    .rdata (store_data)
+    .clk        (clk),
+    .clk_enable (store_ce),
+    .scan_en    (scan_en),
+    .ce         (store_ce),
+    .we         (to_store),
+    .addr       (to_store ? store_write[7:0] : store_read[7:0]),
+    .wdata      ({head_last, head_length}),
+    .rdata      (store_data)
   );
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/sce_lookup_unit.sv b/rtl/sce_lookup_unit.sv
--- a/rtl/sce_lookup_unit.sv
+++ b/rtl/sce_lookup_unit.sv
@@ -19,6 +19,7 @@
 
   // Host table access
   input  logic                tbl_req,
+  input  logic                tbl_req_next,
   input  logic                tbl_we,
   input  logic [7:0]          tbl_addr,
   input  logic [ROW_BITS-1:0] tbl_wdata,
@@ -105,13 +106,31 @@
   assign table_we   = tbl_req & tbl_we;
   assign table_addr = tbl_req ? tbl_addr : lead_e3;
 
+  // Table clock enable, registered a cycle ahead from the D inputs of
+  // valid_e3 and tbl_req, so that the gate's enable path starts at a flop. It
+  // covers table_ce in every cycle. In reset it is set while valid_e3 and
+  // tbl_req clear, and out of reset it takes the OR of their D inputs, which
+  // holds whether the register core is in reset or not. The gate is open in
+  // reset, where the macro's ce is low.
+  logic table_clk_enable;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      table_clk_enable <= 1'b1;
+    end else begin
+      table_clk_enable <= win.valid | tbl_req_next;
+    end
+  end
+
   sce_sram_256x128 u_table (
-    .clk   (clk),
-    .ce    (table_ce),
-    .we    (table_we),
-    .addr  (table_addr),
-    .wdata (tbl_wdata),
-    .rdata (row)
+    .clk        (clk),
+    .clk_enable (table_clk_enable),
+    .scan_en    (scan_en),
+    .ce         (table_ce),
+    .we         (table_we),
+    .addr       (table_addr),
+    .wdata      (tbl_wdata),
+    .rdata      (row)
   );
 
   assign row_rdata = row;
diff -ruN a/rtl/sce_macro_gate.sv b/rtl/sce_macro_gate.sv
--- a/rtl/sce_macro_gate.sv
+++ b/rtl/sce_macro_gate.sv
@@ -0,0 +1,24 @@
+// ============================================================================
+// sce_macro_gate.sv
+// Clock gate that drives one SRAM macro clock pin
+// ============================================================================
+
+module sce_macro_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gated_clk
+);
+
+  // The macro clock pin is 25 fF. The register gate's ICGx1 would give about
+  // 385 ps of transition and 192 ps of delay into it at SS, against the 60 ps
+  // clock-net limit. ICGx8DC gives about 53 ps and 50 ps into 27 fF at SS
+  // with a 40 ps input slew. A macro has no reset, so there is no reset term.
+  ICGx8DC_ASAP7_75t_R u_icg (
+    .ENA  (enable),
+    .SE   (scan_en),
+    .CLK  (clk),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN a/rtl/sce_out_buffer.sv b/rtl/sce_out_buffer.sv
--- a/rtl/sce_out_buffer.sv
+++ b/rtl/sce_out_buffer.sv
@@ -138,22 +138,28 @@
     assign we      = is_fill & write_valid;
     assign addr    = is_fill ? write_addr : drain_addr;
 
+    // Each macro's clock is gated by its exact ce, the line write or the
+    // drain read, which come from flops through a short decode
     sce_sram_256x64 u_low (
-      .clk   (clk),
-      .ce    (ce),
-      .we    (we),
-      .addr  (addr),
-      .wdata (write_data[HALF_BITS-1:0]),
-      .rdata (pair_rdata[pair][HALF_BITS-1:0])
+      .clk        (clk),
+      .clk_enable (ce),
+      .scan_en    (scan_en),
+      .ce         (ce),
+      .we         (we),
+      .addr       (addr),
+      .wdata      (write_data[HALF_BITS-1:0]),
+      .rdata      (pair_rdata[pair][HALF_BITS-1:0])
     );
 
     sce_sram_256x64 u_high (
-      .clk   (clk),
-      .ce    (ce),
-      .we    (we),
-      .addr  (addr),
-      .wdata (write_data[2*HALF_BITS-1:HALF_BITS]),
-      .rdata (pair_rdata[pair][2*HALF_BITS-1:HALF_BITS])
+      .clk        (clk),
+      .clk_enable (ce),
+      .scan_en    (scan_en),
+      .ce         (ce),
+      .we         (we),
+      .addr       (addr),
+      .wdata      (write_data[2*HALF_BITS-1:HALF_BITS]),
+      .rdata      (pair_rdata[pair][2*HALF_BITS-1:HALF_BITS])
     );
   end
 
diff -ruN a/rtl/sce_pkg.sv b/rtl/sce_pkg.sv
--- a/rtl/sce_pkg.sv
+++ b/rtl/sce_pkg.sv
@@ -95,7 +95,7 @@
   localparam int READ_STAGES   = 2;    // registers on the table read-back chain
 
   // Register map
-  localparam logic [31:0] BLOCK_ID      = 32'h5CE0_0102;   // revision C1
+  localparam logic [31:0] BLOCK_ID      = 32'h5CE0_0103;   // revision D0
   localparam logic [15:0] ADDR_ID       = 16'h0000;
   localparam logic [15:0] ADDR_CTRL     = 16'h0004;
   localparam logic [15:0] ADDR_STATUS   = 16'h0008;
diff -ruN a/rtl/sce_reg_core.sv b/rtl/sce_reg_core.sv
--- a/rtl/sce_reg_core.sv
+++ b/rtl/sce_reg_core.sv
@@ -28,6 +28,7 @@
 
   // Table access
   output logic                             tbl_req,
+  output logic                             tbl_req_next,
   output logic                             tbl_we,
   output logic [7:0]                       tbl_addr,
   output logic [ROW_BITS-1:0]              tbl_wdata,
@@ -173,6 +174,10 @@
   assign capture      = (state == CORE_IDLE) & req_level;
   assign table_access = (state == CORE_DECODE) & (request != REQUEST_COUNTER) & idle;
 
+  // The D input of tbl_req, from which the lookup units register their
+  // table clock enable a cycle ahead
+  assign tbl_req_next = table_access;
+
   // The acknowledge is a flop of its own, because it crosses to cfg_clk
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/sce_sram_256x128.sv b/rtl/sce_sram_256x128.sv
--- a/rtl/sce_sram_256x128.sv
+++ b/rtl/sce_sram_256x128.sv
@@ -5,6 +5,8 @@
 
 module sce_sram_256x128 (
   input  logic         clk,
+  input  logic         clk_enable,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -12,8 +14,18 @@
   output logic [127:0] rdata
 );
 
+  // Macro clock, gated by the macro's access
+  logic macro_clk;
+
+  sce_macro_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clk_enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/sce_sram_256x32.sv b/rtl/sce_sram_256x32.sv
--- a/rtl/sce_sram_256x32.sv
+++ b/rtl/sce_sram_256x32.sv
@@ -5,6 +5,8 @@
 
 module sce_sram_256x32 (
   input  logic        clk,
+  input  logic        clk_enable,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -12,8 +14,18 @@
   output logic [31:0] rdata
 );
 
+  // Macro clock, gated by the macro's access
+  logic macro_clk;
+
+  sce_macro_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clk_enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/sce_sram_256x64.sv b/rtl/sce_sram_256x64.sv
--- a/rtl/sce_sram_256x64.sv
+++ b/rtl/sce_sram_256x64.sv
@@ -5,6 +5,8 @@
 
 module sce_sram_256x64 (
   input  logic        clk,
+  input  logic        clk_enable,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -12,8 +14,18 @@
   output logic [63:0] rdata
 );
 
+  // Macro clock, gated by the macro's access
+  logic macro_clk;
+
+  sce_macro_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clk_enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),

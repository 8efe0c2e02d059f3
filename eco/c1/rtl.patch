diff -ruN a/rtl/sce_pkg.sv b/rtl/sce_pkg.sv
--- a/rtl/sce_pkg.sv
+++ b/rtl/sce_pkg.sv
@@ -95,7 +95,7 @@
   localparam int READ_STAGES   = 2;    // registers on the table read-back chain
 
   // Register map
-  localparam logic [31:0] BLOCK_ID      = 32'h5CE0_0101;   // revision B1
+  localparam logic [31:0] BLOCK_ID      = 32'h5CE0_0102;   // revision C1
   localparam logic [15:0] ADDR_ID       = 16'h0000;
   localparam logic [15:0] ADDR_CTRL     = 16'h0004;
   localparam logic [15:0] ADDR_STATUS   = 16'h0008;
diff -ruN a/rtl/sce_reg_port.sv b/rtl/sce_reg_port.sv
--- a/rtl/sce_reg_port.sv
+++ b/rtl/sce_reg_port.sv
@@ -117,7 +117,9 @@
     end
   end
 
-  assign needs_core = we_seen ? (is_command & ((wdata_seen == 32'd1) | (wdata_seen == 32'd2))) : is_counter;
+  // A counter read that starts while the core is in reset ends here with the
+  // counters' reset value, 0
+  assign needs_core = we_seen ? (is_command & ((wdata_seen == 32'd1) | (wdata_seen == 32'd2))) : is_counter & core_running;
 
   // --------------------------------------------------------------------------
   // Handshake with the host and the core

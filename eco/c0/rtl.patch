diff -ruN a/rtl/linosa_sce.sv b/rtl/linosa_sce.sv
--- a/rtl/linosa_sce.sv
+++ b/rtl/linosa_sce.sv
@@ -346,6 +346,26 @@
   );
 
   // --------------------------------------------------------------------------
+  // Spare cells
+  // --------------------------------------------------------------------------
+  // Groups for later metal-only changes, placed through the strip by the
+  // layout. The first SPARE_CFG_GROUPS sit at the register port on cfg_clk.
+  // Only the first SPARE_FLOP_GROUPS hold a flip-flop, since a spare flop must
+  // stand within reach of an ungated clock leaf, which some zones lack.
+  localparam int SPARE_GROUPS      = 36;
+  localparam int SPARE_CFG_GROUPS  = 2;
+  localparam int SPARE_FLOP_GROUPS = 30;
+
+  for (genvar group = 0; group < SPARE_GROUPS; group++) begin : g_spare
+    sce_spare_group #(
+      .HAS_FLOP (group < SPARE_FLOP_GROUPS)
+    ) u_group (
+      .clk     (group < SPARE_CFG_GROUPS ? cfg_clk : core_clk),
+      .scan_en (scan_en)
+    );
+  end
+
+  // --------------------------------------------------------------------------
   // Handshake outputs drop as soon as their domain's reset is asserted
   // --------------------------------------------------------------------------
   assign s_str_tready  = str_ready_flop & core_rst_n;
diff -ruN a/rtl/sce_id_bit.sv b/rtl/sce_id_bit.sv
--- a/rtl/sce_id_bit.sv
+++ b/rtl/sce_id_bit.sv
@@ -0,0 +1,30 @@
+// ============================================================================
+// sce_id_bit.sv
+// One ID bit, metal-programmable between two tie cells
+// ============================================================================
+
+module sce_id_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  // Both tie cells stay in the layout, so a later revision can move the bit
+  // to the other one by metal alone. They are kept through synthesis, which
+  // would otherwise fold the bit into the read mux as a constant.
+  logic high;
+  logic low;
+
+  (* keep *)
+  TIEHIx1_ASAP7_75t_R u_high (
+    .H (high)
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_R u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
diff -ruN a/rtl/sce_reg_port.sv b/rtl/sce_reg_port.sv
--- a/rtl/sce_reg_port.sv
+++ b/rtl/sce_reg_port.sv
@@ -265,12 +265,22 @@
   // --------------------------------------------------------------------------
   logic [31:0] local_rdata;
   logic        rdata_clk;
+  logic [7:0]  id_low;
+
+  // ID bits [7:0] from tie cells that a metal-only change can swap
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_id
+    sce_id_bit #(
+      .VALUE (BLOCK_ID[bit_index])
+    ) u_id_bit (
+      .value (id_low[bit_index])
+    );
+  end
 
   always_comb begin
     local_rdata = '0;
     if (!we_seen) begin
       case (addr_seen)
-        ADDR_ID:     local_rdata = BLOCK_ID;
+        ADDR_ID:     local_rdata = {BLOCK_ID[31:8], id_low};
         ADDR_CTRL:   local_rdata = {31'd0, enable};
         ADDR_STATUS: local_rdata = {27'd0, ~core_running, reset_error, access_error, len_error_level, idle_level};
         ADDR_INDEX:  local_rdata = {21'd0, core_replica, core_row};
diff -ruN a/rtl/sce_spare_group.sv b/rtl/sce_spare_group.sv
--- a/rtl/sce_spare_group.sv
+++ b/rtl/sce_spare_group.sv
@@ -0,0 +1,131 @@
+// ============================================================================
+// sce_spare_group.sv
+// Spare cells for metal-only changes
+// ============================================================================
+
+module sce_spare_group #(
+  parameter bit HAS_FLOP = 1'b1
+) (
+  input  logic clk,
+  input  logic scan_en
+);
+
+  // Every input sits on the group's tie cell and every output is open, until
+  // a metal-only change connects a cell. The cells are kept through synthesis
+  // and layout although nothing reads them.
+  logic tie;
+
+  /* verilator lint_off PINCONNECTEMPTY */
+  (* keep *)
+  TIELOx1_ASAP7_75t_R u_tie (
+    .L (tie)
+  );
+
+  // --------------------------------------------------------------------------
+  // Inverters and buffers
+  // --------------------------------------------------------------------------
+  (* keep *)
+  INVx2_ASAP7_75t_R u_inv_0 (
+    .A (tie),
+    .Y ()
+  );
+
+  (* keep *)
+  INVx2_ASAP7_75t_R u_inv_1 (
+    .A (tie),
+    .Y ()
+  );
+
+  (* keep *)
+  BUFx4_ASAP7_75t_R u_buf_0 (
+    .A (tie),
+    .Y ()
+  );
+
+  (* keep *)
+  BUFx4_ASAP7_75t_R u_buf_1 (
+    .A (tie),
+    .Y ()
+  );
+
+  // --------------------------------------------------------------------------
+  // Logic gates
+  // --------------------------------------------------------------------------
+  (* keep *)
+  NAND2x1_ASAP7_75t_R u_nand_0 (
+    .A (tie),
+    .B (tie),
+    .Y ()
+  );
+
+  (* keep *)
+  NAND2x1_ASAP7_75t_R u_nand_1 (
+    .A (tie),
+    .B (tie),
+    .Y ()
+  );
+
+  (* keep *)
+  NOR2x1_ASAP7_75t_R u_nor_0 (
+    .A (tie),
+    .B (tie),
+    .Y ()
+  );
+
+  (* keep *)
+  NOR2x1_ASAP7_75t_R u_nor_1 (
+    .A (tie),
+    .B (tie),
+    .Y ()
+  );
+
+  (* keep *)
+  AOI22x1_ASAP7_75t_R u_aoi22 (
+    .A1 (tie),
+    .A2 (tie),
+    .B1 (tie),
+    .B2 (tie),
+    .Y  ()
+  );
+
+  (* keep *)
+  OAI22x1_ASAP7_75t_R u_oai22 (
+    .A1 (tie),
+    .A2 (tie),
+    .B1 (tie),
+    .B2 (tie),
+    .Y  ()
+  );
+
+  (* keep *)
+  XOR2x2_ASAP7_75t_R u_xor (
+    .A (tie),
+    .B (tie),
+    .Y ()
+  );
+
+  (* keep *)
+  AND2x2_ASAP7_75t_R u_and (
+    .A (tie),
+    .B (tie),
+    .Y ()
+  );
+
+  // --------------------------------------------------------------------------
+  // Scan flip-flop
+  // --------------------------------------------------------------------------
+  // The layout stitches the flop into a chain of its clock, which moves SI off
+  // the tie, so a later change can use it without touching the chains
+  if (HAS_FLOP) begin : g_flop
+    (* keep *)
+    SDFHx1_ASAP7_75t_R u_flop (
+      .CLK (clk),
+      .D   (tie),
+      .SE  (scan_en),
+      .SI  (tie),
+      .QN  ()
+    );
+  end
+  /* verilator lint_on PINCONNECTEMPTY */
+
+endmodule

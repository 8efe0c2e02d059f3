diff -ruN a/tb/sce_bench_pkg.sv b/tb/sce_bench_pkg.sv
--- a/tb/sce_bench_pkg.sv
+++ b/tb/sce_bench_pkg.sv
@@ -27,6 +27,8 @@
   localparam int  READ_EDGES       = 4;      // beat taken at E0, its window's table read at E4
   localparam int  LEN_ERROR_CYCLES = 8;      // column end to LEN_ERROR and both west readies low
   localparam int  STAGING_ENTRIES  = 8;      // lengths of one window, which the staging queue takes at once
+  localparam int  IDLE_MARGIN      = 32;     // core_clk cycles from the drain to the idle phase
+  localparam int  IDLE_CYCLES      = 400;    // core_clk rises in the idle phase
 
   // Edges from a reset release until a port can take a transfer
   localparam int  CORE_READY_EDGES = 3;      // core_clk, s_str_tready and s_len_ready high
@@ -49,7 +51,7 @@
   localparam logic [15:0] ADDR_BYTES_OUT   = 16'h003C;
   localparam logic [15:0] ADDR_ESCAPES     = 16'h0040;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5CE0_0102;
+  localparam logic [31:0] ID_VALUE         = 32'h5CE0_0103;
   localparam logic [31:0] COMMAND_WRITE    = 32'd1;
   localparam logic [31:0] COMMAND_READ     = 32'd2;
 
@@ -94,6 +96,16 @@
   int           door_row;
   logic [127:0] door_value;
 
+  // Macro clock gates
+  int           macro_gates         = 0;     // sce_macro_gate instances checked on every edge
+  int           macro_gate_pulses   = 0;
+  int           sram_wrappers       = 0;     // wrappers whose accesses are checked against the gate
+  int           sram_accesses       = 0;
+  int           macro_models [3];            // tables, buffers, length store
+  int           macro_pulses [3][3];         // the same, by phase: other, traffic, idle
+  bit           bench_traffic_phase = 1'b0;  // workload traffic up to its drain
+  bit           bench_idle_phase    = 1'b0;  // workload idle phase, tables loaded
+
   // Replica number from an instance path such as dut.g_lookup[3].u_lookup.u_table.u_macro,
   // which the flattened and synthesized netlists keep as an escaped name
   function automatic int replica_of(string path);
@@ -1499,9 +1511,11 @@
         send_column(word_column(counts[index], 8, 64, 0), dut_table, 0, 1'b1);
       end
       wait_cycles(2);
+      bench_traffic_phase = 1'b1;
       measure_begin();
       wait_drained(40000, "workload");
       rate = measure_end();
+      bench_traffic_phase = 1'b0;
       note($sformatf("workload stream: %0d beats in %0d cycles, %0d cycles without a beat, %0d string ends in %0d columns",
                      stream_beats, stream_last - stream_first + 1, stream_gaps, stream_ends, stream_columns));
       note($sformatf("workload stream: %0d partial last beats short by %0d bytes", stream_partial, stream_short));
@@ -4759,6 +4773,32 @@
       check_counters("zero-length latency");
     endtask
 
+    // -------------------------------------------------------------------------
+    // Idle phase at the end of the workload
+    // -------------------------------------------------------------------------
+    // The tables stay loaded and ENABLE stays 1, so the block waits for traffic
+    // as between columns. It starts once every output has been taken and the
+    // register port has been quiet for the margin, so nothing is in flight.
+    task idle_phase();
+      real start_ns;
+      if (traffic_pending()) begin
+        fail("traffic left before the idle phase");
+        return;
+      end
+      wait_cycles(IDLE_MARGIN);
+      #(0.1);
+      start_ns         = $realtime;
+      bench_idle_phase = 1'b1;
+      wait_cycles(IDLE_CYCLES);
+      #(0.1);
+      bench_idle_phase = 1'b0;
+      $display("FIGURE idle_start_ns %0.3f", start_ns);
+      $display("FIGURE idle_end_ns %0.3f", $realtime);
+      if (traffic_pending()) begin
+        fail("traffic in the idle phase");
+      end
+    endtask
+
 
     // =========================================================================
     // White-box probes
@@ -4787,6 +4827,21 @@
       if (table_macros != 8 || table_replicas != 8'hFF) begin
         fail($sformatf("table probes in %0d macros, replicas %08b", table_macros, table_replicas));
       end
+
+      // Macro clock gates and macro clocks
+      $display("probes: %0d macro clock gates checked on every edge (%0d gated pulses), %0d SRAM wrappers checked at %0d accesses",
+               macro_gates, macro_gate_pulses, sram_wrappers, sram_accesses);
+      $display("probes: macro clock pulses other/traffic/idle, tables %0d/%0d/%0d, buffers %0d/%0d/%0d, length store %0d/%0d/%0d",
+               macro_pulses[0][0], macro_pulses[0][1], macro_pulses[0][2], macro_pulses[1][0], macro_pulses[1][1],
+               macro_pulses[1][2], macro_pulses[2][0], macro_pulses[2][1], macro_pulses[2][2]);
+      if (macro_gates != 13 || sram_wrappers != 13) begin
+        fail($sformatf("%0d macro clock gates and %0d SRAM wrappers probed, expected 13 each", macro_gates,
+                       sram_wrappers));
+      end
+      if (macro_models[0] != 8 || macro_models[1] != 4 || macro_models[2] != 1) begin
+        fail($sformatf("macro probes in %0d tables, %0d buffers and %0d length stores", macro_models[0],
+                       macro_models[1], macro_models[2]));
+      end
     endtask
 
     // =========================================================================
@@ -4819,6 +4874,9 @@
       if (traffic_pending()) begin
         fail("traffic left at the end");
       end
+      if (test_name == "workload") begin
+        idle_phase();
+      end
       check_probes();
       $display("summary: %0d beats in, %0d lengths in, %0d m_code beats, %0d m_len words, %0d register accesses",
                str_transfers, len_transfers, code_transfers, mlen_transfers, reg_accesses);
diff -ruN a/tb/sce_probes.sv b/tb/sce_probes.sv
--- a/tb/sce_probes.sv
+++ b/tb/sce_probes.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // sce_probes.sv
-// White-box probes of the clock gates and table macros
+// White-box probes of the clock gates and macros
 // ============================================================================
 
 // The wrapper check sees each gate's own enable. Synthesis and the mutant
@@ -10,6 +10,16 @@
 bind ICGx1_ASAP7_75t_R sce_cell_check  u_cell_check  (.GCLK);
 bind fakeram_256x128   sce_table_probe u_table_probe (.clk, .ce_in, .we_in);
 
+// Each macro's gate, its wrapper's accesses and the macro clock itself
+bind sce_macro_gate    sce_macro_gate_check u_macro_gate_check (.clk, .enable, .scan_en, .gated_clk);
+bind sce_sram_256x128  sce_sram_check       u_sram_check       (.clk, .ce, .clk_enable, .scan_en, .macro_clk);
+bind sce_sram_256x64   sce_sram_check       u_sram_check       (.clk, .ce, .clk_enable, .scan_en, .macro_clk);
+bind sce_sram_256x32   sce_sram_check       u_sram_check       (.clk, .ce, .clk_enable, .scan_en, .macro_clk);
+bind sce_sram_256x128  sce_table_door       u_table_door       (.clk);
+bind fakeram_256x128   sce_macro_probe #(.KIND(0)) u_macro_probe (.clk);
+bind fakeram_256x64    sce_macro_probe #(.KIND(1)) u_macro_probe (.clk);
+bind fakeram7_256x32   sce_macro_probe #(.KIND(2)) u_macro_probe (.clk);
+
 // ============================================================================
 // Gated clock against its own enable, on every edge
 // ============================================================================
@@ -70,7 +80,7 @@
 endmodule
 
 // ============================================================================
-// Table macro reads and back-door row writes
+// Table macro reads
 // ============================================================================
 module sce_table_probe (
   input logic clk,
@@ -98,12 +108,154 @@
     end
   end
 
+endmodule
+
+// ============================================================================
+// Back-door row writes
+// ============================================================================
+// The macro's own clock is gated and stands still while the encoder is idle,
+// so the write is timed by the wrapper's free clock.
+module sce_table_door (
+  input logic clk
+);
+
+  import sce_bench_pkg::*;
+
+  int replica;
+
+  initial begin
+    replica = replica_of($sformatf("%m"));
+  end
+
   // Written between edges, while the encoder is idle
   always @(negedge clk) begin
     if (door_pending && door_replica == replica) begin
-      fakeram_256x128.rows[door_row] = door_value;
+      sce_sram_256x128.u_macro.rows[door_row] = door_value;
       door_pending = 1'b0;
     end
   end
 
+endmodule
+
+// ============================================================================
+// Macro clock against its gate's enable, on every edge
+// ============================================================================
+module sce_macro_gate_check (
+  input logic clk,
+  input logic enable,
+  input logic scan_en,
+  input logic gated_clk
+);
+
+  import sce_bench_pkg::*;
+
+  // Open where the enable or scan was high while the clock was low
+  logic open_expected;
+
+  always_latch begin
+    if (!clk) begin
+      open_expected = enable | scan_en;
+    end
+  end
+
+  initial begin
+    probes_loaded = 1'b1;
+    macro_gates++;
+  end
+
+  always @(posedge gated_clk) begin
+    macro_gate_pulses++;
+    if (running.x_check_armed && open_expected !== 1'b1) begin
+      running.fail($sformatf("%m: macro clock pulsed with the gate's enable low"));
+    end
+  end
+
+endmodule
+
+// ============================================================================
+// Every macro access under an open gate
+// ============================================================================
+module sce_sram_check (
+  input logic clk,
+  input logic ce,
+  input logic clk_enable,
+  input logic scan_en,
+  input logic macro_clk
+);
+
+  import sce_bench_pkg::*;
+
+  logic open_expected;
+  bit   access;
+  bit   pulsed;
+
+  always_latch begin
+    if (!clk) begin
+      open_expected = clk_enable | scan_en;
+    end
+  end
+
+  initial begin
+    probes_loaded = 1'b1;
+    sram_wrappers++;
+  end
+
+  // ce as it stands before the edge's updates
+  always @(posedge clk) begin
+    access = running.x_check_armed && ce === 1'b1;
+    if (access) begin
+      sram_accesses++;
+      if (open_expected !== 1'b1) begin
+        running.fail($sformatf("%m: ce high at a clock edge with the gate's enable low"));
+      end
+    end
+  end
+
+  always @(posedge macro_clk) begin
+    pulsed = 1'b1;
+  end
+
+  // A macro pulse starts only at a rise of the free clock
+  always @(negedge clk) begin
+    if (access && !pulsed) begin
+      running.fail($sformatf("%m: ce high at a clock edge without a macro clock pulse"));
+    end
+    access = 1'b0;
+    pulsed = 1'b0;
+  end
+
+endmodule
+
+// ============================================================================
+// Macro clock pulses by phase, none in the idle phase
+// ============================================================================
+module sce_macro_probe #(
+  parameter int KIND = 0
+) (
+  input logic clk
+);
+
+  import sce_bench_pkg::*;
+
+  initial begin
+    probes_loaded = 1'b1;
+    macro_models[KIND]++;
+  end
+
+  always @(posedge clk) begin
+    if (bench_idle_phase) begin
+      macro_pulses[KIND][2]++;
+    end else if (bench_traffic_phase) begin
+      macro_pulses[KIND][1]++;
+    end else begin
+      macro_pulses[KIND][0]++;
+    end
+    if (running.x_check_armed && bench_idle_phase) begin
+      running.fail($sformatf("%m: macro clock pulsed in the idle phase"));
+    end
+    if (running.x_check_armed && gates_quiet) begin
+      running.fail($sformatf("%m: macro clock pulsed while the block was idle"));
+    end
+  end
+
 endmodule

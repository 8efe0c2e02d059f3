diff -ruN a/tb/sce_bench_pkg.sv b/tb/sce_bench_pkg.sv
--- a/tb/sce_bench_pkg.sv
+++ b/tb/sce_bench_pkg.sv
@@ -49,7 +49,7 @@
   localparam logic [15:0] ADDR_BYTES_OUT   = 16'h003C;
   localparam logic [15:0] ADDR_ESCAPES     = 16'h0040;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5CE0_0101;
+  localparam logic [31:0] ID_VALUE         = 32'h5CE0_0102;
   localparam logic [31:0] COMMAND_WRITE    = 32'd1;
   localparam logic [31:0] COMMAND_READ     = 32'd2;
 
@@ -2657,9 +2657,11 @@
         fail($sformatf("STATUS %08h in core reset, expected CORE_IN_RESET 1 and IDLE 0", status));
       end
       expect_read(ADDR_COLUMNS, 32'd0, "COLUMNS in core reset");
-      expect_errors(1'b0, 1'b1, "counter read in core reset");
+      expect_errors(1'b0, 1'b0, "counter read in core reset");
       reg_write(ADDR_STATUS, 32'h0000_0004);
       expect_read(ADDR_BYTES_OUT, 32'd0, "BYTES_OUT in core reset");
+      expect_errors(1'b0, 1'b0, "BYTES_OUT read in core reset");
+      reg_write(ADDR_TABLE_CMD, COMMAND_READ);
       reg_write(ADDR_STATUS, 32'h0000_0004);
       read_status(status);
       if (status[STATUS_RESET_ERROR] !== 1'b1) begin
@@ -2671,7 +2673,7 @@
         fail("RESET_ERROR not cleared by writing 1");
       end
       expect_read(ADDR_ESCAPES, 32'd0, "ESCAPES in core reset");
-      expect_errors(1'b0, 1'b1, "ESCAPES read in core reset");
+      expect_errors(1'b0, 1'b0, "ESCAPES read in core reset");
       reg_write(ADDR_ESCAPES, 32'h0000_5CE0);
       expect_errors(1'b0, 1'b0, "ESCAPES write in core reset");
       escape_neighbours("in core reset");
@@ -2840,6 +2842,7 @@
 
       release_counts();
       escape_release_counts();
+      core_reset_counter_reads();
       for (int count = 0; count < 5; count++) begin
         send_column(random_column(), dut_table);
       end
@@ -2903,7 +2906,7 @@
         ports.core_rst_n = 1'b1;
         read_at_edge(edge_number, ADDR_ESCAPES, value);
         read_status(status);
-        if (value !== 32'd0 || status[STATUS_RESET_ERROR] !== (edge_number < CORE_SEEN_EDGES)) begin
+        if (value !== 32'd0 || status[STATUS_RESET_ERROR] !== 1'b0) begin
           fail($sformatf("core reset alone: ESCAPES %08h and STATUS %08h for a read first sampled at cfg_clk edge %0d",
                          value, status, edge_number));
         end
@@ -2930,6 +2933,154 @@
       check_counters("ESCAPES after the releases");
     endtask
 
+    // -------------------------------------------------------------------------
+    // Counter reads during a core reset
+    // -------------------------------------------------------------------------
+    // A counter read that starts while the port sees the core in reset returns
+    // 0 without RESET_ERROR and is acknowledged like a STATUS read. One that
+    // the port has already sent to the core ends with 0 and RESET_ERROR.
+    localparam logic [15:0] COUNTER_ADDRESSES [5] = '{ADDR_COLUMNS, ADDR_STRINGS, ADDR_BYTES_IN, ADDR_BYTES_OUT,
+                                                      ADDR_ESCAPES};
+
+    // Read first sampled at the given cfg_clk edge, with the edges from there to reg_ack
+    task timed_read(input int edge_number, input logic [15:0] address, output logic [31:0] value,
+                    output int ack_edges);
+      repeat (edge_number - 1) begin
+        wait_cfg_edge();
+      end
+      ports.reg_we   <= 1'b0;
+      ports.reg_addr <= address;
+      ports.reg_req  <= 1'b1;
+      requests++;
+      reg_accesses++;
+      ack_edges = 0;
+      do begin
+        wait_cfg_edge();
+        ack_edges++;
+      end while (seen_ack !== 1'b1 && ack_edges < REG_TIMEOUT);
+      value         = seen_rdata;
+      ports.reg_req <= 1'b0;
+      while (seen_ack !== 1'b0 && ack_edges < 2 * REG_TIMEOUT) begin
+        wait_cfg_edge();
+      end
+      if (ack_edges >= REG_TIMEOUT) begin
+        fail($sformatf("read of %04h at cfg_clk edge %0d did not complete", address, edge_number));
+      end
+      host_free = cfg_cycle;
+    endtask
+
+    // Outcome of a counter read: value, RESET_ERROR and the edges to reg_ack
+    task expect_counter_read(input string what, input logic [15:0] address, input logic [31:0] value,
+                             input int ack_edges, input bit reset_error, input int local_edges);
+      logic [31:0] status;
+      read_status(status);
+      if (value !== 32'd0 || status[STATUS_RESET_ERROR] !== reset_error || status[STATUS_ACCESS_ERROR] !== 1'b0) begin
+        fail($sformatf("%s: register %04h reads %08h with STATUS %08h, expected 0 and RESET_ERROR %b", what, address,
+                       value, status, reset_error));
+      end
+      if (!reset_error && ack_edges != local_edges) begin
+        fail($sformatf("%s: register %04h acknowledged after %0d cfg_clk edges, a STATUS read after %0d", what,
+                       address, ack_edges, local_edges));
+      end
+      clear_status_errors();
+    endtask
+
+    task core_reset_counter_reads();
+      logic [31:0] value;
+      logic [31:0] status;
+      logic [15:0] address;
+      int          local_edges;
+      int          ack_edges;
+      int          raised;
+      real         asserted;
+      timed_read(1, ADDR_STATUS, value, local_edges);
+
+      // STATUS one edge either side of the port's view of the assertion
+      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
+        release_point();
+        core_reset_begin();
+        timed_read(edge_number, ADDR_STATUS, value, ack_edges);
+        if (value[STATUS_CORE_IN_RESET] !== (edge_number > 1)) begin
+          fail($sformatf("core reset asserted: STATUS %08h for a read first sampled at cfg_clk edge %0d", value,
+                         edge_number));
+        end
+        #(RESET_MINIMUM_NS);
+        ports.core_rst_n = 1'b1;
+        wait_core_running("STATUS across the assertion");
+      end
+
+      for (int counter = 0; counter < 5; counter++) begin
+        address = COUNTER_ADDRESSES[counter];
+
+        // raised just before the reset, already sent to the core
+        escape_traffic();
+        wait_cfg_edge();
+        raised = requests;
+        fork
+          timed_read(1, address, value, ack_edges);
+          begin
+            wait_request(raised);
+            wait_cfg_edge();
+            wait_cfg_edge();
+            #(0.2);
+            asserted = $realtime;
+            core_reset_begin();
+          end
+        join
+        expect_counter_read("read sent to the core before the reset", address, value, ack_edges, 1'b1, local_edges);
+        if ($realtime - asserted < RESET_MINIMUM_NS) begin
+          #(RESET_MINIMUM_NS - ($realtime - asserted));
+        end
+        ports.core_rst_n = 1'b1;
+        wait_core_running("read sent before the reset");
+
+        // first sampled at cfg_clk edge 1 and 2 after the assertion
+        for (int edge_number = 1; edge_number <= 2; edge_number++) begin
+          escape_traffic();
+          release_point();
+          core_reset_begin();
+          timed_read(edge_number, address, value, ack_edges);
+          expect_counter_read($sformatf("read first sampled at cfg_clk edge %0d of the assertion", edge_number), address,
+                              value, ack_edges, edge_number == 1, local_edges);
+          #(RESET_MINIMUM_NS);
+          ports.core_rst_n = 1'b1;
+          wait_core_running("read after the assertion");
+        end
+
+        // held reset, then first sampled at cfg_clk edge 1 and 2 after the release
+        for (int edge_number = 1; edge_number <= 2; edge_number++) begin
+          release_point();
+          core_reset_begin();
+          wait_cfg_cycles(4);
+          read_status(status);
+          if (status[STATUS_CORE_IN_RESET] !== 1'b1) begin
+            fail($sformatf("STATUS %08h in a held core reset", status));
+          end
+          timed_read(1, address, value, ack_edges);
+          expect_counter_read("read in a held core reset", address, value, ack_edges, 1'b0, local_edges);
+          #(RESET_MINIMUM_NS);
+          release_point();
+          ports.core_rst_n = 1'b1;
+          timed_read(edge_number, address, value, ack_edges);
+          if (edge_number < CORE_SEEN_EDGES) begin
+            expect_counter_read("read first sampled at cfg_clk edge 1 of the release", address, value, ack_edges, 1'b0,
+                                local_edges);
+          end else begin
+            expect_counter_read("first read served after the release", address, value, ack_edges, 1'b0, ack_edges);
+            if (ack_edges <= local_edges) begin
+              fail($sformatf("first read served after the release: register %04h acknowledged after %0d cfg_clk edges, no later than a STATUS read",
+                             address, ack_edges));
+            end
+          end
+          wait_core_running("read after the release");
+        end
+      end
+      set_enable(1'b1);
+      escape_traffic();
+      check_counters("counter reads during core resets");
+      note($sformatf("counter reads during core resets: STATUS acknowledged after %0d cfg_clk edges", local_edges));
+    endtask
+
     // A column that holds escapes, drained
     task escape_traffic();
       sce_column   column;
@@ -3063,7 +3214,7 @@
           end
         end else begin
           read_status(status);
-          if (status[STATUS_RESET_ERROR] !== (edge_number < CORE_SEEN_EDGES)) begin
+          if (status[STATUS_RESET_ERROR] !== 1'b0) begin
             fail($sformatf("core reset alone: STATUS %08h after a counter read first sampled at cfg_clk edge %0d", status,
                            edge_number));
           end

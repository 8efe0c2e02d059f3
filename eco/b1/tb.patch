diff -ruN a/tb/sce_bench_pkg.sv b/tb/sce_bench_pkg.sv
--- a/tb/sce_bench_pkg.sv
+++ b/tb/sce_bench_pkg.sv
@@ -47,8 +47,9 @@
   localparam logic [15:0] ADDR_STRINGS     = 16'h0034;
   localparam logic [15:0] ADDR_BYTES_IN    = 16'h0038;
   localparam logic [15:0] ADDR_BYTES_OUT   = 16'h003C;
+  localparam logic [15:0] ADDR_ESCAPES     = 16'h0040;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5CE0_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h5CE0_0101;
   localparam logic [31:0] COMMAND_WRITE    = 32'd1;
   localparam logic [31:0] COMMAND_READ     = 32'd2;
 
@@ -265,6 +266,11 @@
     int total_strings   = 0;
     int total_bytes_in  = 0;
     int total_bytes_out = 0;
+    int total_escapes   = 0;
+
+    // Escapes in the m_code bytes taken, parsed as code and literal
+    int port_escapes    = 0;
+    bit port_literal    = 1'b0;
 
     bit ignore_extra = 1'b0;
 
@@ -556,6 +562,7 @@
       int         start;
       int         latency;
       code_transfers++;
+      count_port_escapes();
       if (code_expect.size() == 0) begin
         if (!ignore_extra) begin
           fail($sformatf("m_code beat with nothing expected: tkeep %04h tlast %b tdata %s", seen.m_code_tkeep,
@@ -608,6 +615,37 @@
       end
     endfunction
 
+    // Random rows can give a symbol code 255, which m_code then shows as an escape
+    function bit escape_code_used();
+      foreach (dut_table.rows[index]) begin
+        logic [127:0] row;
+        row = dut_table.rows[index];
+        if ((row[ROW1_VALID] && row[ROW1_CODE_LSB +: 8] == 8'(ESCAPE_CODE)) ||
+            (row[ROW2_VALID] && row[ROW2_CODE_LSB +: 8] == 8'(ESCAPE_CODE)) ||
+            (row[ROW4_VALID] && row[ROW4_CODE_LSB +: 8] == 8'(ESCAPE_CODE)) ||
+            (row[ROW8_VALID] && row[ROW8_CODE_LSB +: 8] == 8'(ESCAPE_CODE))) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    function void count_port_escapes();
+      for (int lane = 0; lane < LINE_BYTES; lane++) begin
+        if (seen.m_code_tkeep[lane] === 1'b1) begin
+          if (port_literal) begin
+            port_literal = 1'b0;
+          end else if (seen.m_code_tdata[8 * lane +: 8] === 8'(ESCAPE_CODE)) begin
+            port_escapes++;
+            port_literal = 1'b1;
+          end
+        end
+      end
+      if (seen.m_code_tlast === 1'b1) begin
+        port_literal = 1'b0;
+      end
+    endfunction
+
     function void check_len_word();
       len_expect_t item;
       mlen_transfers++;
@@ -1010,6 +1048,7 @@
       total_strings   += column.string_count();
       total_bytes_in  += column.payload.size();
       total_bytes_out += column.codes.size();
+      total_escapes   += column.escapes;
     endfunction
 
     // Expected output of a column sent earlier
@@ -1039,6 +1078,7 @@
       total_strings   += column.string_count();
       total_bytes_in  += column.payload.size();
       total_bytes_out += column.codes.size();
+      total_escapes   += column.escapes;
     endfunction
 
     // Input alone, output unchecked
@@ -1185,6 +1225,75 @@
       expect_read(ADDR_STRINGS,   32'(total_strings),   {what, ": STRINGS"});
       expect_read(ADDR_BYTES_IN,  32'(total_bytes_in),  {what, ": BYTES_IN"});
       expect_read(ADDR_BYTES_OUT, 32'(total_bytes_out), {what, ": BYTES_OUT"});
+      expect_read(ADDR_ESCAPES,   32'(total_escapes),   {what, ": ESCAPES"});
+      if (code_expect.size() == 0 && !ignore_extra && !escape_code_used() && port_escapes != total_escapes) begin
+        fail($sformatf("%s: %0d escapes parsed at m_code, %0d in the reference", what, port_escapes, total_escapes));
+      end
+    endtask
+
+    // ESCAPES read while traffic runs, until escape_watch drops. A read never
+    // decreases, never exceeds the escapes sent, and never falls below the
+    // escapes already taken at m_code before its request.
+    bit escape_watch   = 1'b0;
+    bit escape_running = 1'b0;
+    int escape_reads   = 0;
+
+    task start_escape_watch(input string what);
+      escape_watch   = 1'b1;
+      escape_running = 1'b1;
+      fork
+        watch_escapes(what);
+      join_none
+    endtask
+
+    task stop_escape_watch();
+      escape_watch = 1'b0;
+      wait (!escape_running);
+    endtask
+
+    task watch_escapes(input string what);
+      logic [31:0] value;
+      logic [31:0] earlier;
+      int          shown;
+      bit          parsed;
+      earlier = 32'd0;
+      parsed  = !escape_code_used();
+      while (escape_watch) begin
+        shown = port_escapes;
+        reg_read(ADDR_ESCAPES, value);
+        escape_reads++;
+        if (value < earlier) begin
+          fail($sformatf("%s: ESCAPES fell from %0d to %0d", what, earlier, value));
+        end
+        if (value > 32'(total_escapes)) begin
+          fail($sformatf("%s: ESCAPES %0d above the %0d escapes sent", what, value, total_escapes));
+        end
+        if (parsed && value < 32'(shown)) begin
+          fail($sformatf("%s: ESCAPES %0d below the %0d escapes taken at m_code", what, value, shown));
+        end
+        earlier = value;
+      end
+      escape_running = 1'b0;
+    endtask
+
+    // Counter advance for one column, drained alone
+    task expect_advance(sce_column column, input string what);
+      logic [31:0] escapes_before;
+      logic [31:0] bytes_before;
+      logic [31:0] escapes_after;
+      logic [31:0] bytes_after;
+      reg_read(ADDR_ESCAPES, escapes_before);
+      reg_read(ADDR_BYTES_OUT, bytes_before);
+      send_column(column, dut_table);
+      wait_drained(20000, what);
+      reg_read(ADDR_ESCAPES, escapes_after);
+      reg_read(ADDR_BYTES_OUT, bytes_after);
+      if (escapes_after - escapes_before !== 32'(column.escapes) ||
+          bytes_after - bytes_before !== 32'(column.codes.size())) begin
+        fail($sformatf("%s: ESCAPES advanced by %0d and BYTES_OUT by %0d, expected %0d and %0d", what,
+                       escapes_after - escapes_before, bytes_after - bytes_before, column.escapes,
+                       column.codes.size()));
+      end
     endtask
 
     function void measure_begin();
@@ -1223,6 +1332,9 @@
       total_strings   = 0;
       total_bytes_in  = 0;
       total_bytes_out = 0;
+      total_escapes   = 0;
+      port_escapes    = 0;
+      port_literal    = 1'b0;
       core_resets++;
     endfunction
 
@@ -1514,9 +1626,30 @@
       end
       wait_drained(20000, "escape columns back to back");
 
+      // all-escape columns with literal 0xFF, each counted alone
+      for (int count = 0; count < 10; count++) begin
+        column = new();
+        repeat (1 + count % 4) begin
+          text = escape_text(test_random, (count == 0) ? 64 : test_random.range(1, 40), dut_table);
+          foreach (text[index]) begin
+            if (count == 0 || test_random.chance(35)) begin
+              text[index] = 8'hFF;
+            end
+          end
+          column.add_string(text);
+        end
+        column.encode(dut_table);
+        if (column.escapes != column.payload.size() || column.codes.size() != 2 * column.escapes) begin
+          fail($sformatf("all-escape column %0d: the reference counts %0d escapes in %0d bytes", count, column.escapes,
+                         column.payload.size()));
+        end
+        expect_advance(column, $sformatf("all-escape column %0d", count));
+      end
+
       // with stalls and gaps
       set_ready(READY_BURSTS, 30, READY_RANDOM, 70);
       set_gaps(10, 3, 10, 3);
+      start_escape_watch("escape columns with stalls");
       for (int count = 0; count < 60; count++) begin
         column = new();
         repeat (test_random.range(1, 5)) begin
@@ -1530,6 +1663,8 @@
         send_column(column, dut_table);
       end
       wait_drained(30000, "escape columns with stalls");
+      stop_escape_watch();
+      note($sformatf("escape: %0d ESCAPES reads in traffic, %0d escapes in all", escape_reads, total_escapes));
       set_ready(READY_ON, 100, READY_ON, 100);
       check_counters("escape");
     endtask
@@ -1917,6 +2052,9 @@
       wait_drained(40000, "full output buffer");
       set_gaps(5, 6, 5, 6);
 
+      // ESCAPES read in the traffic that follows
+      start_escape_watch("east stalls");
+
       // m_code held: lengths keep moving
       set_ready(READY_OFF, 0, READY_ON, 100);
       earlier = mlen_transfers;
@@ -1937,6 +2075,8 @@
       keep_traffic(2500);
       set_ready(READY_RANDOM, 50, READY_BURSTS, 20);
       keep_traffic(1500);
+      stop_escape_watch();
+      note($sformatf("east stalls: %0d ESCAPES reads in traffic", escape_reads));
       set_ready(READY_ON, 100, READY_ON, 100);
       wait_drained(40000, "east stalls");
       check_counters("east stalls");
@@ -2201,6 +2341,14 @@
         note("replica reads skipped: the white-box probes are not loaded");
       end
 
+      // ESCAPES read right after row accesses
+      set_enable(1'b0);
+      wait_idle("ESCAPES after row accesses");
+      for (int round = 0; round < 4; round++) begin
+        escapes_after_row_access(test_random.below(ROWS), round);
+      end
+      set_enable(1'b1);
+
       for (int count = 0; count < 5; count++) begin
         send_column(random_column(), dut_table);
       end
@@ -2211,6 +2359,63 @@
       table_before_disable();
     endtask
 
+    // A read of ESCAPES right after a row write or a row read must not repeat
+    // that access, so the staging row and the index differ from it at the read
+    task escapes_after_row_access(input int index, input int round);
+      logic [127:0] kept;
+      logic [127:0] changed;
+      logic [127:0] staged;
+      logic [127:0] readback;
+      int           other;
+      int           replica;
+      other   = (index + 1 + test_random.below(ROWS - 1)) % ROWS;
+      replica = test_random.below(8);
+      kept    = dut_table.rows[index];
+      changed = ~kept & {1'b0, {127{1'b1}}};
+      staged  = dut_table.rows[other] ^ (({test_random.next(), test_random.next(), test_random.next(),
+                                          test_random.next()} | 128'd1) & {1'b0, {127{1'b1}}});
+
+      // right after a row write, staging as written
+      write_row(index, changed);
+      dut_table.set_row(index, changed);
+      expect_read(ADDR_ESCAPES, 32'(total_escapes), "ESCAPES right after a row write");
+      expect_errors(1'b0, 1'b0, "ESCAPES right after a row write");
+      read_row(replica, index, readback);
+      if (readback !== changed) begin
+        fail($sformatf("round %0d: row %0d replica %0d reads %032h after a row write and ESCAPES, expected %032h", round,
+                       index, replica, readback, changed));
+      end
+
+      // right after a row write, another row staged
+      write_row(index, kept);
+      dut_table.set_row(index, kept);
+      write_staging(staged);
+      reg_write(ADDR_TABLE_INDEX, {21'd0, 3'(replica), 8'(other)});
+      expect_read(ADDR_ESCAPES, 32'(total_escapes), "ESCAPES after a row write and a new staging row");
+      expect_errors(1'b0, 1'b0, "ESCAPES after a row write and a new staging row");
+      for (int part = 0; part < 4; part++) begin
+        expect_read(ADDR_TABLE_DATA + 16'(4 * part), staged[32 * part +: 32], "staging after ESCAPES");
+      end
+      read_row(replica, other, readback);
+      if (readback !== dut_table.rows[other]) begin
+        fail($sformatf("round %0d: row %0d reads %032h after ESCAPES with it staged, expected %032h", round, other,
+                       readback, dut_table.rows[other]));
+      end
+      read_row((replica + 4) % 8, index, readback);
+      if (readback !== kept) begin
+        fail($sformatf("round %0d: row %0d reads %032h after ESCAPES, expected %032h", round, index, readback, kept));
+      end
+
+      // right after a row read, another row staged
+      read_row(replica, index, readback);
+      write_staging(staged);
+      expect_read(ADDR_ESCAPES, 32'(total_escapes), "ESCAPES right after a row read");
+      expect_errors(1'b0, 1'b0, "ESCAPES right after a row read");
+      for (int part = 0; part < 4; part++) begin
+        expect_read(ADDR_TABLE_DATA + 16'(4 * part), staged[32 * part +: 32], "staging after a row read and ESCAPES");
+      end
+    endtask
+
     // Row of one replica changed behind the port, read from all eight, then written back
     task read_replicas(input int replica, input int index);
       logic [127:0] changed;
@@ -2259,7 +2464,7 @@
       logic [15:0]  mapped   [] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_TABLE_INDEX, ADDR_TABLE_CMD,
                                     ADDR_TABLE_DATA, ADDR_TABLE_DATA + 16'd4, ADDR_TABLE_DATA + 16'd8,
                                     ADDR_TABLE_DATA + 16'd12, ADDR_COLUMNS, ADDR_STRINGS, ADDR_BYTES_IN,
-                                    ADDR_BYTES_OUT};
+                                    ADDR_BYTES_OUT, ADDR_ESCAPES};
       logic [15:0]  unmapped [$];
       bit           listed   [logic [15:0]];
       code_table = word_table(6000, 1'b1);
@@ -2431,6 +2636,17 @@
       wait_drained(20000, "more columns");
       check_counters("counters after traffic");
 
+      // ESCAPES ignores writes while it holds a count
+      if (total_escapes == 0) begin
+        fail("no escape in the register test's traffic");
+      end
+      reg_write(ADDR_ESCAPES, 32'd0);
+      reg_write(ADDR_ESCAPES, 32'hFFFF_FFFF);
+      reg_write(ADDR_ESCAPES, ~32'(total_escapes));
+      expect_errors(1'b0, 1'b0, "writes to ESCAPES");
+      check_counters("counters after writes to ESCAPES");
+      escape_neighbours("while ESCAPES holds a count");
+
       // core held in reset
       wait_core_edge();
       #(0.3);
@@ -2454,6 +2670,11 @@
       if (status[STATUS_RESET_ERROR] !== 1'b0) begin
         fail("RESET_ERROR not cleared by writing 1");
       end
+      expect_read(ADDR_ESCAPES, 32'd0, "ESCAPES in core reset");
+      expect_errors(1'b0, 1'b1, "ESCAPES read in core reset");
+      reg_write(ADDR_ESCAPES, 32'h0000_5CE0);
+      expect_errors(1'b0, 1'b0, "ESCAPES write in core reset");
+      escape_neighbours("in core reset");
       set_enable(1'b0);
       write_row('h55, ~code_table.rows['h55] & {1'b0, {127{1'b1}}});
       expect_errors(1'b0, 1'b1, "table write in core reset");
@@ -2504,6 +2725,19 @@
       check_counters("final counters");
     endtask
 
+    // Addresses one bit away from ESCAPES read 0 and need no core
+    task escape_neighbours(input string what);
+      logic [15:0] address;
+      for (int bit_index = 0; bit_index < 16; bit_index++) begin
+        address = ADDR_ESCAPES ^ 16'(1 << bit_index);
+        if (address != ADDR_ID) begin
+          expect_read(address, 32'd0, $sformatf("unmapped %04h %s", address, what));
+          reg_write(address, 32'hFFFF_FFFF);
+        end
+      end
+      expect_errors(1'b0, 1'b0, {"addresses next to ESCAPES ", what});
+    endtask
+
     // -------------------------------------------------------------------------
     // Resets alone and together, in mid-traffic, from random states
     // -------------------------------------------------------------------------
@@ -2555,6 +2789,11 @@
         note($sformatf("reset round %0d: core %0b cfg %0b", round, core, cfg));
         reset_pulses(core, cfg, core_delay, cfg_delay, RESET_MINIMUM_NS);
 
+        // ESCAPES as the first access in half the rounds
+        if (round % 8 >= 4) begin
+          first_escapes_read(core, $sformatf("reset round %0d", round));
+        end
+
         // first cycle after the reset
         if (core) begin
           send_column(random_column(), dut_table);
@@ -2600,6 +2839,7 @@
       end
 
       release_counts();
+      escape_release_counts();
       for (int count = 0; count < 5; count++) begin
         send_column(random_column(), dut_table);
       end
@@ -2607,6 +2847,105 @@
       check_counters("release counts");
     endtask
 
+    // First access after a reset. The core counts from 0, and a cfg reset alone
+    // leaves the count running.
+    task first_escapes_read(input bit core, input string what);
+      logic [31:0] value;
+      logic [31:0] status;
+      bit          done;
+      int          shown;
+      shown = port_escapes;
+      reg_access(1'b0, ADDR_ESCAPES, '0, value, done);
+      if (!done) begin
+        fail($sformatf("%s: ESCAPES read right after the reset did not complete", what));
+      end else if (core && value !== 32'd0) begin
+        fail($sformatf("%s: ESCAPES %08h right after a core reset", what, value));
+      end else if (!core && (value > 32'(total_escapes) || (!escape_code_used() && value < 32'(shown)))) begin
+        fail($sformatf("%s: ESCAPES %0d right after a cfg reset, outside %0d to %0d", what, value, shown,
+                       total_escapes));
+      end
+      read_status(status);
+      if (status[STATUS_ACCESS_ERROR] !== 1'b0 || (status[STATUS_RESET_ERROR] && value !== 32'd0)) begin
+        fail($sformatf("%s: STATUS %08h after an ESCAPES read of %08h right after the reset", what, status, value));
+      end
+      clear_status_errors();
+    endtask
+
+    // ESCAPES across each reset's release, with a count in it beforehand
+    task escape_release_counts();
+      logic [31:0] value;
+      logic [31:0] status;
+      int          edge_number;
+
+      // cfg reset alone keeps the count
+      escape_traffic();
+      cfg_reset_begin();
+      hold_request(ADDR_ESCAPES);
+      #(RESET_MINIMUM_NS);
+      release_point();
+      ports.cfg_rst_n = 1'b1;
+      ack_after_release("ESCAPES over a cfg reset", -1, value);
+      read_status(status);
+      if (value !== 32'(total_escapes) || status[STATUS_RESET_ERROR] !== 1'b0) begin
+        fail($sformatf("ESCAPES held over a cfg reset reads %0d with STATUS %08h, expected %0d", value, status,
+                       total_escapes));
+      end
+      clear_status_errors();
+      set_enable(1'b1);
+
+      // core reset alone, read first sampled one edge either side of the core's release
+      for (int probe = 0; probe < 2; probe++) begin
+        edge_number = CORE_SEEN_EDGES - 1 + probe;
+        escape_traffic();
+        core_reset_begin();
+        #(RESET_MINIMUM_NS);
+        release_point();
+        ports.core_rst_n = 1'b1;
+        read_at_edge(edge_number, ADDR_ESCAPES, value);
+        read_status(status);
+        if (value !== 32'd0 || status[STATUS_RESET_ERROR] !== (edge_number < CORE_SEEN_EDGES)) begin
+          fail($sformatf("core reset alone: ESCAPES %08h and STATUS %08h for a read first sampled at cfg_clk edge %0d",
+                         value, status, edge_number));
+        end
+        clear_status_errors();
+      end
+
+      // both together, read held across the release
+      escape_traffic();
+      core_reset_begin();
+      cfg_reset_begin();
+      hold_request(ADDR_ESCAPES);
+      #(RESET_MINIMUM_NS);
+      release_point();
+      ports.core_rst_n = 1'b1;
+      ports.cfg_rst_n  = 1'b1;
+      ack_after_release("ESCAPES over both resets", -1, value);
+      read_status(status);
+      if (value !== 32'd0 || status[STATUS_RESET_ERROR] !== 1'b0) begin
+        fail($sformatf("ESCAPES held over both resets reads %08h with STATUS %08h", value, status));
+      end
+      clear_status_errors();
+      set_enable(1'b1);
+      escape_traffic();
+      check_counters("ESCAPES after the releases");
+    endtask
+
+    // A column that holds escapes, drained
+    task escape_traffic();
+      sce_column   column;
+      byte_queue_t text;
+      column = new();
+      text   = word_text(test_random, test_random.range(4, 30));
+      column.add_string(text);
+      text = escape_text(test_random, test_random.range(1, 20), dut_table);
+      column.add_string(text);
+      send_column(column, dut_table);
+      wait_drained(20000, "escape traffic");
+      if (total_escapes == 0) begin
+        fail("no escape counted before a reset");
+      end
+    endtask
+
     // -------------------------------------------------------------------------
     // Edges from each reset's release until the ports take transfers
     // -------------------------------------------------------------------------
@@ -2993,6 +3332,51 @@
       endcase
     endtask
 
+    // ESCAPES read with a core reset after a delay: the count, or 0 and RESET_ERROR
+    int escapes_by_reset = 0;
+    int escapes_served   = 0;
+
+    task escapes_with_core_reset(input int delay);
+      logic [31:0] value;
+      logic [31:0] status;
+      logic [31:0] count;
+      bit          done;
+      int          raised;
+      escape_traffic();
+      count  = 32'(total_escapes);
+      raised = requests;
+      fork
+        reg_access(1'b0, ADDR_ESCAPES, '0, value, done);
+        begin
+          wait_request(raised);
+          repeat (delay) begin
+            wait_core_edge();
+          end
+          #(0.1);
+          core_reset_pulse(RESET_MINIMUM_NS);
+        end
+      join
+      if (!done) begin
+        fail($sformatf("ESCAPES read with a core reset after %0d cycles did not complete", delay));
+        return;
+      end
+      wait_core_running("ESCAPES read with core reset");
+      read_status(status);
+      clear_status_errors();
+      if (status[STATUS_RESET_ERROR]) begin
+        escapes_by_reset++;
+        if (value !== 32'd0) begin
+          fail($sformatf("ESCAPES read ended by a core reset after %0d cycles reads %08h", delay, value));
+        end
+      end else begin
+        escapes_served++;
+        if (value !== count) begin
+          fail($sformatf("ESCAPES read served before a core reset after %0d cycles reads %0d, expected %0d", delay,
+                         value, count));
+        end
+      end
+    endtask
+
     // Outcomes of row write, row read, counter read
     int ended_by_reset [3] = '{0, 0, 0};
     int ended_normally [3] = '{0, 0, 0};
@@ -3055,6 +3439,19 @@
       set_enable(1'b0);
       wait_idle("handshake resets");
 
+      // ESCAPES read with a core reset in each core cycle, after traffic
+      set_enable(1'b1);
+      for (int delay = 0; delay < 60; delay++) begin
+        escapes_with_core_reset(delay);
+      end
+      note($sformatf("ESCAPES reads: %0d ended by the core reset, %0d completed before it", escapes_by_reset,
+                     escapes_served));
+      if (escapes_by_reset == 0 || escapes_served == 0) begin
+        fail("the core reset sweep of ESCAPES reads does not span the whole handshake");
+      end
+      set_enable(1'b0);
+      wait_idle("after the ESCAPES reads");
+
       // core reset in each core cycle
       for (int delay = 0; delay < 60; delay++) begin
         for (int command = 0; command < 3; command++) begin
@@ -3194,12 +3591,40 @@
       end
     endtask
 
+    // Escapes in the case file's m_code lines, parsed as code and literal
+    function int case_escapes(int lines);
+      line_t line;
+      int    escapes;
+      bit    literal;
+      escapes = 0;
+      literal = 1'b0;
+      for (int index = 0; index < lines; index++) begin
+        line = line_t'(case_lines[index]);
+        for (int lane = 0; lane < LINE_BYTES; lane++) begin
+          if (line.keep[lane]) begin
+            if (literal) begin
+              literal = 1'b0;
+            end else if (line.data[8 * lane +: 8] == 8'(ESCAPE_CODE)) begin
+              escapes++;
+              literal = 1'b1;
+            end
+          end
+        end
+        if (line.last) begin
+          literal = 1'b0;
+        end
+      end
+      return escapes;
+    endfunction
+
     task run_case(input string name, input int slot);
       sce_table    code_table;
       string       folder;
       int          counts [8];
       logic [31:0] earlier [4];
       logic [31:0] later  [4];
+      logic [31:0] escapes_earlier;
+      logic [31:0] escapes_later;
       folder = {"tests/cases/", name, "/"};
       $readmemh({folder, "table.hex"}, case_rows);
       $readmemh({folder, "s_str.hex"}, case_beats);
@@ -3228,6 +3653,7 @@
       reg_read(ADDR_STRINGS, earlier[1]);
       reg_read(ADDR_BYTES_IN, earlier[2]);
       reg_read(ADDR_BYTES_OUT, earlier[3]);
+      reg_read(ADDR_ESCAPES, escapes_earlier);
       if (name == "workload") begin
         set_ready(READY_ON, 100, READY_ON, 100);
         set_gaps(0, 1, 0, 1);
@@ -3273,6 +3699,11 @@
       reg_read(ADDR_STRINGS, later[1]);
       reg_read(ADDR_BYTES_IN, later[2]);
       reg_read(ADDR_BYTES_OUT, later[3]);
+      reg_read(ADDR_ESCAPES, escapes_later);
+      if (escapes_later - escapes_earlier !== 32'(case_escapes(counts[2]))) begin
+        fail($sformatf("case %s: ESCAPES advanced by %0d, the case file's m_code holds %0d escapes", name,
+                       escapes_later - escapes_earlier, case_escapes(counts[2])));
+      end
       for (int index = 0; index < 4; index++) begin
         if (later[index] - earlier[index] !== 32'(counts[4 + index])) begin
           fail($sformatf("case %s: counter %0d advanced by %0d, expected %0d", name, index,
diff -ruN a/tb/sce_ref_pkg.sv b/tb/sce_ref_pkg.sv
--- a/tb/sce_ref_pkg.sv
+++ b/tb/sce_ref_pkg.sv
@@ -328,6 +328,7 @@
     byte_queue_t codes;
     int          code_window [$]; // window of each code byte's symbol
     int          compressed [$];
+    int          escapes;         // escape codes, one for each literal byte
 
     function void add_string(byte_queue_t text);
       foreach (text[index]) begin
@@ -361,6 +362,7 @@
       codes.delete();
       code_window.delete();
       compressed.delete();
+      escapes = 0;
       start = 0;
       foreach (lengths[index]) begin
         position = start;
@@ -378,6 +380,7 @@
             code_window.push_back(position / BEAT_BYTES);
             count    += 2;
             position += 1;
+            escapes++;
           end else begin
             codes.push_back(8'(code));
             code_window.push_back(position / BEAT_BYTES);

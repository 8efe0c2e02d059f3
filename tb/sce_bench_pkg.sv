// ============================================================================
// sce_bench_pkg.sv
// Drivers, monitors, register host and runs of the bench
// ============================================================================

package sce_bench_pkg;

  timeunit      1ns;
  timeprecision 1ps;

  import sce_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Bench limits
  // ---------------------------------------------------------------------------
  localparam int  LATENCY_LIMIT    = 13;     // input beat to output-buffer write
  localparam int  DRAIN_CYCLES     = 3;      // output-buffer write to m_code transfer
  localparam real WINDOW_RATE_MIN  = 0.99;
  localparam real CFG_PERIOD_NS    = 5.0;
  localparam real CFG_PHASE_NS     = 1.337;  // first cfg_clk rise
  localparam real RESET_MINIMUM_NS = 40.0;
  localparam int  REG_TIMEOUT      = 2000;   // cfg_clk cycles per handshake phase
  localparam int  OVERFLOW_ENTRIES = 256;    // lengths the overflow store holds
  localparam int  LENGTH_REGISTERS = 3;      // m_len output, m_len skid and staging queue head
  localparam int  PAIR_LINES       = 256;    // lines of one output buffer pair
  localparam int  ERROR_LIMIT      = 12;
  localparam int  READ_EDGES       = 4;      // beat taken at E0, its window's table read at E4
  localparam int  LEN_ERROR_CYCLES = 8;      // column end to LEN_ERROR and both west readies low
  localparam int  STAGING_ENTRIES  = 8;      // lengths of one window, which the staging queue takes at once

  // Edges from a reset release until a port can take a transfer
  localparam int  CORE_READY_EDGES = 3;      // core_clk, s_str_tready and s_len_ready high
  localparam int  CFG_ACK_EDGES    = 4;      // cfg_clk, reg_ack for a request held across the release
  localparam int  CORE_SEEN_EDGES  = 2;      // cfg_clk, CORE_IN_RESET 0 for a request first sampled there
  localparam int  CORE_SEEN_LATE   = 3;      // cfg_clk, the same for a release late in the cfg_clk cycle

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_TABLE_INDEX = 16'h0010;
  localparam logic [15:0] ADDR_TABLE_CMD   = 16'h0014;
  localparam logic [15:0] ADDR_TABLE_DATA  = 16'h0020;
  localparam logic [15:0] ADDR_COLUMNS     = 16'h0030;
  localparam logic [15:0] ADDR_STRINGS     = 16'h0034;
  localparam logic [15:0] ADDR_BYTES_IN    = 16'h0038;
  localparam logic [15:0] ADDR_BYTES_OUT   = 16'h003C;

  localparam logic [31:0] ID_VALUE         = 32'h5CE0_0100;
  localparam logic [31:0] COMMAND_WRITE    = 32'd1;
  localparam logic [31:0] COMMAND_READ     = 32'd2;

  localparam int STATUS_IDLE          = 0;
  localparam int STATUS_LEN_ERROR     = 1;
  localparam int STATUS_ACCESS_ERROR  = 2;
  localparam int STATUS_RESET_ERROR   = 3;
  localparam int STATUS_CORE_IN_RESET = 4;
  localparam logic [31:0] STATUS_ERRORS = 32'h0000_000C;

  // Device outputs as sampled at a core_clk rise
  typedef struct packed {
    logic         s_str_tready;
    logic         s_len_ready;
    logic [127:0] m_code_tdata;
    logic [15:0]  m_code_tkeep;
    logic         m_code_tlast;
    logic         m_code_tvalid;
    logic [31:0]  m_len_data;
    logic         m_len_valid;
    logic [7:0]   scan_out;
  } core_outputs_t;

  // ---------------------------------------------------------------------------
  // White-box probes (tb/sce_probes.sv)
  // ---------------------------------------------------------------------------
  // The sign-off's bench may not reach inside the design, so the probes are
  // compiled only into the white-box build, and these stay at rest otherwise.
  typedef class sce_bench;

  sce_bench     running;                // bench of this run, which takes the probes' faults
  bit           probes_loaded  = 1'b0;
  int           gate_wrappers  = 0;     // sce_clock_gate instances checked on every edge
  int           gate_cells     = 0;     // gate cells checked while the block is idle
  int           gate_pulses    = 0;     // gated clock pulses seen by the wrapper checks
  bit           gates_quiet    = 1'b0;  // the bench holds the block idle
  int           table_macros   = 0;
  logic [7:0]   table_replicas = '0;
  int           lookup_reads [8];       // reads of each replica, one edge late
  bit           door_pending   = 1'b0;
  int           door_replica;
  int           door_row;
  logic [127:0] door_value;

  // Replica number from an instance path such as dut.g_lookup[3].u_lookup.u_table.u_macro,
  // which the flattened and synthesized netlists keep as an escaped name
  function automatic int replica_of(string path);
    string key;
    key = "g_lookup[";
    for (int start = 0; start + key.len() < path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        int digit;
        digit = path.getc(start + key.len()) - "0";
        if (digit >= 0 && digit < 8 && path.getc(start + key.len() + 1) == "]") begin
          return digit;
        end
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Bench
  // ===========================================================================
  class sce_bench;

    virtual sce_bench_if ports;

    string         test_name;
    int            core_cycle = 0;
    int            cfg_cycle  = 0;
    int            requests   = 0;
    core_outputs_t seen;
    logic          seen_ack;
    logic [31:0]   seen_rdata;
    sce_random     test_random;
    sce_random     stimulus_random;
    sce_random     str_random;
    sce_random     len_random;
    sce_random     code_ready_random;
    sce_random     len_ready_random;
    real           core_rise_ns   = 0.0;
    real           core_period_ns = 0.0;
    real           cfg_rise_ns    = 0.0;

    function new(virtual sce_bench_if ports, string name, int seed);
      this.ports        = ports;
      test_name         = name;
      test_random       = new(64'(seed) * 64'd1000 + 64'd1);
      stimulus_random   = new(64'(seed) * 64'd1000 + 64'd2);
      str_random        = new(64'(seed) * 64'd1000 + 64'd3);
      len_random        = new(64'(seed) * 64'd1000 + 64'd4);
      code_ready_random = new(64'(seed) * 64'd1000 + 64'd5);
      len_ready_random  = new(64'(seed) * 64'd1000 + 64'd6);
      host_random       = new(64'(seed) * 64'd1000 + 64'd7);
      dut_table         = new();
      running           = this;
    endfunction

    // Called at each clock rise, before the edge's updates land
    function void core_edge(core_outputs_t outputs);
      core_period_ns = $realtime - core_rise_ns;
      core_rise_ns   = $realtime;
      seen = outputs;
      if (probes_loaded) begin
        check_windows();
      end
      monitor_core();
      drive_strings();
      drive_lengths();
      drive_ready();
      core_cycle++;
    endfunction

    function void cfg_edge(logic ack, logic [31:0] rdata);
      cfg_rise_ns = $realtime;
      seen_ack   = ack;
      seen_rdata = rdata;
      monitor_cfg();
      cfg_cycle++;
    endfunction

    // Waits that resume after the edge's samples
    task wait_core_edge();
      int count;
      count = core_cycle;
      wait (core_cycle != count);
    endtask

    task wait_cfg_edge();
      int count;
      count = cfg_cycle;
      wait (cfg_cycle != count);
    endtask

    // Requests are counted before a fork, so that a request raised at once is not missed
    task wait_request(input int count);
      wait (requests > count);
    endtask

    function real watchdog_us();
      case (test_name)
        "workload":         return 120.0;
        "cases":            return 400.0;
        "handshake_resets": return 400.0;
        default:            return 250.0;
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Errors
    // -------------------------------------------------------------------------
    int error_count = 0;

    function void fail(string message);
      error_count++;
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
      if (error_count >= ERROR_LIMIT) begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("%0.3f ns: %s", $realtime, message);
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus and expectation queues
    // -------------------------------------------------------------------------
    typedef struct {
      beat_t beat;
      int    gap;      // idle cycles before the beat
      int    serial;   // place in the input stream
    } str_item_t;

    typedef struct {
      logic [31:0] word;
      int          gap;
      int          serial;   // place in the length stream
    } len_item_t;

    typedef struct {
      line_t line;
      int    column;
      int    index;
      bit    measure;
      int    window_serial;
      int    lookahead_serial;
      int    length_serial;  // last length that the window and those before it need
    } code_item_t;

    typedef struct {
      logic [31:0] word;
      int          column;
      int          index;
    } len_expect_t;

    str_item_t   str_queue   [$];
    len_item_t   len_queue   [$];
    code_item_t  code_expect [$];
    len_expect_t len_expect  [$];

    int next_serial      = 0;
    int next_len_serial  = 0;
    int column_serial    = 0;
    int accept_cycle     [int];
    int len_accept_cycle [int];
    int beat_ends        [int];   // string ends in each beat sent by send_column
    bit beat_opens       [int];   // first beats of columns

    // Totals since the last core reset
    int total_columns   = 0;
    int total_strings   = 0;
    int total_bytes_in  = 0;
    int total_bytes_out = 0;

    bit ignore_extra = 1'b0;

    // -------------------------------------------------------------------------
    // String stream driver
    // -------------------------------------------------------------------------
    int str_gap_percent = 0;
    int str_gap_longest = 1;
    int len_gap_percent = 0;
    int len_gap_longest = 1;
    bit str_hold        = 1'b0;
    bit str_drop        = 1'b0;
    bit len_drop        = 1'b0;
    int str_wait        = 0;
    int len_wait        = 0;
    int str_serial_now  = 0;
    int len_serial_now  = 0;

    int str_transfers   = 0;
    int len_transfers   = 0;
    int code_transfers  = 0;
    int mlen_transfers  = 0;

    bit  measure_on     = 1'b0;
    int  measure_bytes  = 0;
    int  measure_first  = -1;
    int  measure_last   = -1;
    real measure_first_ns;
    real measure_last_ns;

    function void drive_strings();
      if (stream_on) begin
        check_stream();
      end
      if (ports.s_str_tvalid && seen.s_str_tready === 1'b1) begin
        str_transfers++;
        accept_cycle[str_serial_now] = core_cycle;
        if (measure_on) begin
          measure_bytes += $countones(ports.s_str_tkeep);
          if (measure_first < 0) begin
            measure_first    = core_cycle;
            measure_first_ns = $realtime;
          end
          measure_last    = core_cycle;
          measure_last_ns = $realtime;
        end
      end

      if (str_drop) begin
        str_drop = 1'b0;
        ports.s_str_tvalid <= 1'b0;
      end else if (!ports.s_str_tvalid || seen.s_str_tready === 1'b1) begin
        if (str_wait > 0) begin
          str_wait--;
          ports.s_str_tvalid <= 1'b0;
        end else if (str_queue.size() > 0 && str_queue[0].gap > 0) begin
          str_queue[0].gap--;
          ports.s_str_tvalid <= 1'b0;
        end else if (str_queue.size() > 0 && !str_hold) begin
          str_item_t item;
          item = str_queue.pop_front();
          ports.s_str_tdata    <= item.beat.data;
          ports.s_str_tkeep    <= item.beat.keep;
          ports.s_str_tlast    <= item.beat.last;
          ports.s_str_tvalid   <= 1'b1;
          str_serial_now  = item.serial;
          if (str_gap_percent > 0 && str_random.chance(str_gap_percent)) begin
            str_wait = str_random.range(1, str_gap_longest);
          end
        end else begin
          ports.s_str_tvalid <= 1'b0;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // A beat taken and a window issued in every cycle
    // -------------------------------------------------------------------------
    bit stream_on      = 1'b0;
    int stream_first   = -1;     // edges of the first and last beat taken
    int stream_last    = -1;
    int stream_beats   = 0;
    int stream_gaps    = 0;
    int stream_ends    = 0;
    int stream_columns = 0;
    int stream_partial = 0;
    int stream_short   = 0;      // bytes missing from partial beats
    int windows_seen   = 0;
    int reads_before [8];

    // Beats since the last string or column end, as a hint to where a bubble began
    function string beat_place(int serial);
      for (int back = 0; back < 8; back++) begin
        if (beat_opens.exists(serial - back)) begin
          return $sformatf("%0d beats after a column start", back);
        end
        if (beat_ends.exists(serial - back - 1) && beat_ends[serial - back - 1] > 0) begin
          return $sformatf("%0d beats after a string end", back);
        end
      end
      return "inside a string";
    endfunction

    // Called at each edge while armed, with the beat on the port as it stood before the edge
    function void check_stream();
      bit taken;
      taken = ports.s_str_tvalid && seen.s_str_tready === 1'b1;
      if (taken) begin
        if (stream_first < 0) begin
          stream_first = core_cycle;
        end
        stream_last = core_cycle;
        stream_beats++;
        stream_ends += beat_ends.exists(str_serial_now) ? beat_ends[str_serial_now] : 0;
        if (ports.s_str_tlast) begin
          stream_columns++;
        end
        if (ports.s_str_tkeep != 8'hFF) begin
          stream_partial++;
          stream_short += BEAT_BYTES - $countones(ports.s_str_tkeep);
        end
        if (str_queue.size() == 0) begin
          stream_on = 1'b0;
        end
      end else if (stream_first >= 0) begin
        stream_gaps++;
        if (ports.s_str_tvalid !== 1'b1) begin
          fail($sformatf("s_str_tvalid low in a streaming span before beat %0d", str_serial_now + 1));
        end else begin
          fail($sformatf("s_str_tready low with beat %0d waiting, %s", str_serial_now, beat_place(str_serial_now)));
        end
      end
    endfunction

    // Each replica is read for a window at E4. Reads are seen one edge late.
    function void check_windows();
      int edge_index;
      int missing;
      bit in_span;
      edge_index = core_cycle - 1;
      in_span    = stream_first >= 0 && edge_index >= stream_first + READ_EDGES && edge_index <= stream_last + READ_EDGES;
      missing    = 0;
      for (int replica = 0; replica < 8; replica++) begin
        if (lookup_reads[replica] - reads_before[replica] != 1) begin
          missing++;
        end
        reads_before[replica] = lookup_reads[replica];
      end
      if (in_span) begin
        windows_seen++;
        if (missing > 0) begin
          fail($sformatf("no window at core edge %0d: %0d of 8 table replicas not read", edge_index, missing));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Length stream driver
    // -------------------------------------------------------------------------
    function void drive_lengths();
      if (ports.s_len_valid && seen.s_len_ready === 1'b1) begin
        len_transfers++;
        len_accept_cycle[len_serial_now] = core_cycle;
      end

      if (len_drop) begin
        len_drop = 1'b0;
        ports.s_len_valid <= 1'b0;
      end else if (!ports.s_len_valid || seen.s_len_ready === 1'b1) begin
        if (len_wait > 0) begin
          len_wait--;
          ports.s_len_valid <= 1'b0;
        end else if (len_queue.size() > 0 && len_queue[0].gap > 0) begin
          len_queue[0].gap--;
          ports.s_len_valid <= 1'b0;
        end else if (len_queue.size() > 0) begin
          len_item_t item;
          item = len_queue.pop_front();
          ports.s_len_data  <= item.word;
          ports.s_len_valid <= 1'b1;
          len_serial_now     = item.serial;
          if (len_gap_percent > 0 && len_random.chance(len_gap_percent)) begin
            len_wait = len_random.range(1, len_gap_longest);
          end
        end else begin
          ports.s_len_valid <= 1'b0;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // East ready patterns
    // -------------------------------------------------------------------------
    typedef enum int {
      READY_ON,
      READY_OFF,
      READY_RANDOM,
      READY_TOGGLE,
      READY_BURSTS
    } ready_mode_t;

    ready_mode_t code_ready_mode    = READY_ON;
    ready_mode_t len_ready_mode     = READY_ON;
    int          code_ready_percent = 50;
    int          len_ready_percent  = 50;
    int          code_burst_left    = 0;
    int          len_burst_left     = 0;
    bit          code_burst_on      = 1'b0;
    bit          len_burst_on       = 1'b0;

    // Percent sets the longest stall in burst mode
    function logic ready_value(ready_mode_t mode, int percent, logic current, ref int left,
                               ref bit burst_on, input sce_random random);
      case (mode)
        READY_ON:     return 1'b1;
        READY_OFF:    return 1'b0;
        READY_RANDOM: return random.chance(percent);
        READY_TOGGLE: return !current;
        default: begin
          if (left == 0) begin
            burst_on = !burst_on;
            left     = burst_on ? random.range(1, 48) : random.range(1, percent);
          end
          left--;
          return burst_on;
        end
      endcase
    endfunction

    function void drive_ready();
      ports.m_code_tready <= ready_value(code_ready_mode, code_ready_percent, ports.m_code_tready,
                                         code_burst_left, code_burst_on, code_ready_random);
      ports.m_len_ready   <= ready_value(len_ready_mode, len_ready_percent, ports.m_len_ready,
                                         len_burst_left, len_burst_on, len_ready_random);
    endfunction

    function void set_ready(ready_mode_t code_mode, int code_percent, ready_mode_t len_mode,
                            int len_percent);
      code_ready_mode    = code_mode;
      code_ready_percent = code_percent;
      len_ready_mode     = len_mode;
      len_ready_percent  = len_percent;
    endfunction

    function void set_gaps(int str_percent, int str_longest, int len_percent, int len_longest);
      str_gap_percent = str_percent;
      str_gap_longest = str_longest;
      len_gap_percent = len_percent;
      len_gap_longest = len_longest;
    endfunction

    // -------------------------------------------------------------------------
    // Core-side monitor
    // -------------------------------------------------------------------------
    bit           x_check_armed     = 1'b0;
    int           latency_max       = 0;
    int           latency_count     = 0;
    longint       latency_sum       = 0;
    int           latency_lines     [int];   // lines by latency to the m_code transfer
    int           latency_over      = 0;     // lines over the limit, counted from a phase's start
    int           latency_by_length = 0;     // lines timed from a length taken after their beats
    bit           latency_lengths   = 1'b0;  // a window's start waits for its lengths too
    bit           latency_tally     = 1'b0;  // lines over the limit counted after the first few

    logic         code_valid_before;
    logic         code_ready_before;
    logic [127:0] code_data_before;
    logic [15:0]  code_keep_before;
    logic         code_last_before;
    logic         len_valid_before;
    logic         len_ready_before;
    logic [31:0]  len_data_before;
    logic         core_reset_before = 1'b1;

    function string line_text(logic [127:0] data, logic [15:0] keep);
      logic [127:0] shown;
      shown = '0;
      for (int lane = 0; lane < LINE_BYTES; lane++) begin
        if (keep[lane]) begin
          shown[8 * lane +: 8] = data[8 * lane +: 8];
        end
      end
      return $sformatf("%032h", shown);
    endfunction

    function void check_code_beat();
      code_item_t item;
      bit         wrong;
      int         start;
      int         latency;
      code_transfers++;
      if (code_expect.size() == 0) begin
        if (!ignore_extra) begin
          fail($sformatf("m_code beat with nothing expected: tkeep %04h tlast %b tdata %s", seen.m_code_tkeep,
                         seen.m_code_tlast, line_text(seen.m_code_tdata, seen.m_code_tkeep)));
        end
        return;
      end
      item  = code_expect.pop_front();
      wrong = (seen.m_code_tkeep !== item.line.keep) || (seen.m_code_tlast !== item.line.last);
      for (int lane = 0; lane < LINE_BYTES; lane++) begin
        if (item.line.keep[lane] && seen.m_code_tdata[8 * lane +: 8] !== item.line.data[8 * lane +: 8]) begin
          wrong = 1'b1;
        end
      end
      if (wrong) begin
        fail({$sformatf("m_code column %0d line %0d: expected tkeep %04h tlast %b tdata %s,", item.column, item.index,
                        item.line.keep, item.line.last, line_text(item.line.data, item.line.keep)),
              $sformatf(" seen tkeep %04h tlast %b tdata %s", seen.m_code_tkeep, seen.m_code_tlast,
                        line_text(seen.m_code_tdata, seen.m_code_tkeep))});
      end

      // latency from the later beat
      if (item.measure && accept_cycle.exists(item.window_serial)) begin
        start = accept_cycle[item.window_serial];
        if (item.lookahead_serial >= 0 && accept_cycle.exists(item.lookahead_serial)) begin
          if (accept_cycle[item.lookahead_serial] > start) begin
            start = accept_cycle[item.lookahead_serial];
          end
        end
        if (latency_lengths && item.length_serial >= 0 && len_accept_cycle.exists(item.length_serial)) begin
          if (len_accept_cycle[item.length_serial] > start) begin
            start = len_accept_cycle[item.length_serial];
            latency_by_length++;
          end
        end
        latency = core_cycle - start;
        latency_count++;
        latency_sum += longint'(latency);
        latency_lines[latency] = latency_lines.exists(latency) ? latency_lines[latency] + 1 : 1;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > LATENCY_LIMIT + DRAIN_CYCLES) begin
          latency_over++;
          if (!latency_tally || latency_over <= 3) begin
            fail($sformatf("latency %0d cycles for column %0d line %0d exceeds %0d + %0d", latency, item.column,
                           item.index, LATENCY_LIMIT, DRAIN_CYCLES));
          end
        end
      end
    endfunction

    function void check_len_word();
      len_expect_t item;
      mlen_transfers++;
      if (len_expect.size() == 0) begin
        if (!ignore_extra) begin
          fail($sformatf("m_len word %08h with nothing expected", seen.m_len_data));
        end
        return;
      end
      item = len_expect.pop_front();
      if (seen.m_len_data !== item.word) begin
        fail($sformatf("m_len column %0d string %0d: expected %08h, seen %08h", item.column, item.index,
                       item.word, seen.m_len_data));
      end
    endfunction

    function void monitor_core();
      // handshakes low in reset
      if (!ports.core_rst_n) begin
        if ({seen.s_str_tready, seen.s_len_ready, seen.m_code_tvalid, seen.m_len_valid} !== 4'b0000) begin
          fail($sformatf("handshake high in core reset: s_str_tready %b s_len_ready %b m_code_tvalid %b m_len_valid %b",
                         seen.s_str_tready, seen.s_len_ready, seen.m_code_tvalid, seen.m_len_valid));
        end
      end

      // known control outputs after reset
      if (x_check_armed) begin
        if ($isunknown({seen.s_str_tready, seen.s_len_ready, seen.m_code_tvalid, seen.m_len_valid,
                        seen.scan_out})) begin
          fail("unknown value on a core handshake output or scan_out");
        end
        if (seen.m_code_tvalid === 1'b1) begin
          if ($isunknown({seen.m_code_tkeep, seen.m_code_tlast})) begin
            fail("unknown m_code_tkeep or m_code_tlast while valid");
          end
          for (int lane = 0; lane < LINE_BYTES; lane++) begin
            if (seen.m_code_tkeep[lane] === 1'b1 && $isunknown(seen.m_code_tdata[8 * lane +: 8])) begin
              fail($sformatf("unknown m_code_tdata lane %0d while valid", lane));
            end
          end
        end
        if (seen.m_len_valid === 1'b1 && $isunknown(seen.m_len_data)) begin
          fail("unknown m_len_data while valid");
        end
      end

      // stability while stalled
      if (ports.core_rst_n && core_reset_before) begin
        if (code_valid_before === 1'b1 && code_ready_before !== 1'b1) begin
          if (seen.m_code_tvalid !== 1'b1 || seen.m_code_tdata !== code_data_before ||
              seen.m_code_tkeep !== code_keep_before || seen.m_code_tlast !== code_last_before) begin
            fail("m_code changed or dropped valid while stalled");
          end
        end
        if (len_valid_before === 1'b1 && len_ready_before !== 1'b1) begin
          if (seen.m_len_valid !== 1'b1 || seen.m_len_data !== len_data_before) begin
            fail("m_len changed or dropped valid while stalled");
          end
        end
      end

      // transfers
      if (ports.core_rst_n && seen.m_code_tvalid === 1'b1 && ports.m_code_tready === 1'b1) begin
        check_code_beat();
      end
      if (ports.core_rst_n && seen.m_len_valid === 1'b1 && ports.m_len_ready === 1'b1) begin
        check_len_word();
      end

      code_valid_before = seen.m_code_tvalid;
      code_ready_before = ports.m_code_tready;
      code_data_before  = seen.m_code_tdata;
      code_keep_before  = seen.m_code_tkeep;
      code_last_before  = seen.m_code_tlast;
      len_valid_before  = seen.m_len_valid;
      len_ready_before  = ports.m_len_ready;
      len_data_before   = seen.m_len_data;
      core_reset_before = ports.core_rst_n;
    endfunction

    // -------------------------------------------------------------------------
    // Register port monitor
    // -------------------------------------------------------------------------
    logic        ack_before      = 1'b0;
    logic [31:0] rdata_before;
    logic        cfg_reset_before = 1'b0;

    function void monitor_cfg();
      if (!ports.cfg_rst_n && seen_ack !== 1'b0) begin
        fail($sformatf("reg_ack %b in cfg reset", seen_ack));
      end
      if (x_check_armed && ports.cfg_rst_n && $isunknown(seen_ack)) begin
        fail("unknown reg_ack");
      end
      if (x_check_armed && seen_ack === 1'b1 && $isunknown(seen_rdata)) begin
        fail("unknown reg_rdata while reg_ack is high");
      end
      if (ports.cfg_rst_n && cfg_reset_before && ack_before === 1'b1 && seen_ack === 1'b1 &&
          seen_rdata !== rdata_before) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (ports.cfg_rst_n && ack_before !== 1'b1 && seen_ack === 1'b1 && ports.reg_req !== 1'b1) begin
        fail("reg_ack rose without a request");
      end
      ack_before       = seen_ack;
      rdata_before     = seen_rdata;
      cfg_reset_before = ports.cfg_rst_n;
    endfunction

    // -------------------------------------------------------------------------
    // Register host
    // -------------------------------------------------------------------------
    logic [31:0] staging_shadow [4];
    bit          staging_known = 1'b0;
    int          reg_accesses  = 0;
    int          host_free     = -1;   // cfg_clk edge of the last access end
    sce_random   host_random;

    // Four-phase access; an access that meets cfg reset is dropped.
    // The next request is raised at the edge that saw reg_ack fall, or a few cycles later.
    task reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                    output logic [31:0] value, output bit done);
      int waited;
      done  = 1'b0;
      value = '0;
      if (host_free != cfg_cycle || host_random.chance(30)) begin
        repeat (1 + host_random.below(3)) begin
          wait_cfg_edge();
        end
      end
      waited = 0;
      while (seen_ack !== 1'b0 || !ports.cfg_rst_n) begin
        wait_cfg_edge();
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("reg_ack stays high before an access to %04h", address));
          return;
        end
      end
      ports.reg_we    <= write;
      ports.reg_addr  <= address;
      ports.reg_wdata <= data;
      ports.reg_req   <= 1'b1;
      requests++;
      reg_accesses++;

      waited = 0;
      do begin
        wait_cfg_edge();
        if (!ports.cfg_rst_n) begin
          ports.reg_req <= 1'b0;
          return;
        end
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
          ports.reg_req <= 1'b0;
          return;
        end
      end while (seen_ack !== 1'b1);
      value = seen_rdata;
      ports.reg_req <= 1'b0;

      waited = 0;
      do begin
        wait_cfg_edge();
        if (!ports.cfg_rst_n) begin
          return;
        end
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("reg_ack stays high after the request to %04h dropped", address));
          return;
        end
      end while (seen_ack !== 1'b0);
      done      = 1'b1;
      host_free = cfg_cycle;
    endtask

    task reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit          done;
      reg_access(1'b1, address, data, unused, done);
      if (!done) begin
        fail($sformatf("write of %08h to %04h did not complete", data, address));
      end
    endtask

    task reg_read(input logic [15:0] address, output logic [31:0] value);
      bit done;
      reg_access(1'b0, address, '0, value, done);
      if (!done) begin
        fail($sformatf("read of %04h did not complete", address));
      end
    endtask

    task expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected) begin
        fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, expected));
      end
    endtask

    task read_status(output logic [31:0] value);
      reg_read(ADDR_STATUS, value);
    endtask

    task clear_status_errors();
      reg_write(ADDR_STATUS, STATUS_ERRORS);
    endtask

    // Sticky error bits, then cleared
    task expect_errors(input bit access_error, input bit reset_error, input string what);
      logic [31:0] status;
      read_status(status);
      if (status[STATUS_ACCESS_ERROR] !== access_error || status[STATUS_RESET_ERROR] !== reset_error) begin
        fail($sformatf("%s: STATUS %08h, expected ACCESS_ERROR %b RESET_ERROR %b", what, status, access_error,
                       reset_error));
      end
      if (status[STATUS_ACCESS_ERROR] || status[STATUS_RESET_ERROR]) begin
        clear_status_errors();
      end
    endtask

    task set_enable(input bit enable);
      reg_write(ADDR_CTRL, {31'd0, enable});
    endtask

    task wait_idle(input string what);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls > 400) begin
          fail($sformatf("%s: STATUS.IDLE stays 0 (STATUS %08h)", what, status));
          return;
        end
      end while (status[STATUS_IDLE] !== 1'b1);
    endtask

    task wait_core_running(input string what);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls > 100) begin
          fail($sformatf("%s: STATUS.CORE_IN_RESET stays 1", what));
          return;
        end
      end while (status[STATUS_CORE_IN_RESET] !== 1'b0);
    endtask

    // -------------------------------------------------------------------------
    // Table access
    // -------------------------------------------------------------------------
    sce_table dut_table;          // rows the device holds
    bit       dut_table_known = 1'b0;

    task write_staging(input logic [127:0] row);
      for (int word = 0; word < 4; word++) begin
        if (!staging_known || staging_shadow[word] !== row[32 * word +: 32]) begin
          reg_write(ADDR_TABLE_DATA + 16'(4 * word), row[32 * word +: 32]);
          staging_shadow[word] = row[32 * word +: 32];
        end
      end
      staging_known = 1'b1;
    endtask

    task write_row(input int index, input logic [127:0] row);
      write_staging(row);
      reg_write(ADDR_TABLE_INDEX, 32'(index));
      reg_write(ADDR_TABLE_CMD, COMMAND_WRITE);
    endtask

    task read_row(input int replica, input int index, output logic [127:0] row);
      logic [31:0] word;
      reg_write(ADDR_TABLE_INDEX, {21'd0, 3'(replica), 8'(index)});
      reg_write(ADDR_TABLE_CMD, COMMAND_READ);
      for (int part = 0; part < 4; part++) begin
        reg_read(ADDR_TABLE_DATA + 16'(4 * part), word);
        row[32 * part +: 32] = word;
        staging_shadow[part] = word;
      end
      staging_known = 1'b1;
    endtask

    // Rows the device holds are skipped
    task load_table(sce_table code_table);
      int written;
      written = 0;
      for (int index = 0; index < ROWS; index++) begin
        if (!dut_table_known || dut_table.rows[index] !== code_table.rows[index]) begin
          write_row(index, code_table.rows[index]);
          written++;
        end
      end
      dut_table.copy_from(code_table);
      dut_table_known = 1'b1;
      expect_errors(1'b0, 1'b0, "table load");
      note($sformatf("table loaded: %0d rows written, %0d symbols", written, code_table.symbols));
    endtask

    task check_rows(input int first_replica, input int replicas, input int rows);
      logic [127:0] row;
      int           index;
      for (int count = 0; count < rows; count++) begin
        index = test_random.below(ROWS);
        for (int replica = first_replica; replica < first_replica + replicas; replica++) begin
          read_row(replica % 8, index, row);
          if (row !== dut_table.rows[index]) begin
            fail($sformatf("table row %0d replica %0d reads %032h, expected %032h", index, replica % 8, row,
                           dut_table.rows[index]));
          end
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // Traffic
    // -------------------------------------------------------------------------
    function void send_column(sce_column column, sce_table code_table, int gap = 0, bit measure = 1'b0,
                              int pause_beat = -1, int pause_cycles = 0);
      beat_t       beats   [$];
      logic [31:0] words   [$];
      logic [31:0] results [$];
      line_t       lines   [$];
      int          windows [$];
      int          ends    [$];
      int          base;
      int          len_base;
      column.encode(code_table);
      column.make_beats(stimulus_random, beats);
      column.make_lengths(words);
      column.expected_lines(lines, windows);
      column.expected_lengths(results);
      base     = next_serial;
      len_base = next_len_serial;

      foreach (beats[index]) begin
        str_item_t item;
        item.beat   = beats[index];
        item.gap    = (index == 0) ? gap : ((index == pause_beat) ? pause_cycles : 0);
        item.serial = base + index;
        str_queue.push_back(item);
        beat_ends[base + index] = 0;
      end
      beat_opens[base] = 1'b1;
      begin
        int position;
        position = 0;
        foreach (column.lengths[index]) begin
          position += column.lengths[index];
          ends.push_back((position > 0) ? (position - 1) / BEAT_BYTES : 0);
          beat_ends[base + ends[index]]++;
        end
      end
      next_serial += beats.size();

      foreach (words[index]) begin
        len_item_t item;
        item.word   = words[index];
        item.gap    = 0;
        item.serial = next_len_serial;
        next_len_serial++;
        len_queue.push_back(item);
      end

      foreach (lines[index]) begin
        code_item_t item;
        item.line             = lines[index];
        item.column           = column_serial;
        item.index            = index;
        item.measure          = measure;
        item.window_serial    = base + windows[index];
        item.lookahead_serial = (windows[index] + 1 < beats.size()) ? base + windows[index] + 1 : -1;
        item.length_serial    = -1;
        foreach (ends[place]) begin
          if (ends[place] <= windows[index]) begin
            item.length_serial = len_base + place;
          end
        end
        code_expect.push_back(item);
      end

      foreach (results[index]) begin
        len_expect_t item;
        item.word   = results[index];
        item.column = column_serial;
        item.index  = index;
        len_expect.push_back(item);
      end

      column_serial++;
      total_columns   += 1;
      total_strings   += column.string_count();
      total_bytes_in  += column.payload.size();
      total_bytes_out += column.codes.size();
    endfunction

    // Expected output of a column sent earlier
    function void expect_column(sce_column column, sce_table code_table, int column_id);
      line_t       lines   [$];
      int          windows [$];
      logic [31:0] results [$];
      column.encode(code_table);
      column.expected_lines(lines, windows);
      column.expected_lengths(results);
      foreach (lines[index]) begin
        code_item_t item;
        item.line    = lines[index];
        item.column  = column_id;
        item.index   = index;
        item.measure = 1'b0;
        code_expect.push_back(item);
      end
      foreach (results[index]) begin
        len_expect_t item;
        item.word   = results[index];
        item.column = column_id;
        item.index  = index;
        len_expect.push_back(item);
      end
      total_columns   += 1;
      total_strings   += column.string_count();
      total_bytes_in  += column.payload.size();
      total_bytes_out += column.codes.size();
    endfunction

    // Input alone, output unchecked
    function void send_unchecked(sce_column column, int str_gap = 0, int len_gap = 0);
      beat_t       beats [$];
      logic [31:0] words [$];
      column.make_beats(stimulus_random, beats);
      column.make_lengths(words);
      foreach (beats[index]) begin
        str_item_t item;
        item.beat   = beats[index];
        item.gap    = (index == 0) ? str_gap : 0;
        item.serial = next_serial;
        next_serial++;
        str_queue.push_back(item);
      end
      foreach (words[index]) begin
        len_item_t item;
        item.word   = words[index];
        item.gap    = (index == 0) ? len_gap : 0;
        item.serial = next_len_serial;
        next_len_serial++;
        len_queue.push_back(item);
      end
      column_serial++;
    endfunction

    function sce_column word_column(int strings, int shortest, int longest, int empty_percent);
      sce_column   column;
      byte_queue_t text;
      column = new();
      repeat (strings) begin
        if (test_random.chance(empty_percent)) begin
          column.add_empty(1);
        end else begin
          text = word_text(test_random, test_random.range(shortest, longest));
          column.add_string(text);
        end
      end
      return column;
    endfunction

    function sce_column random_column();
      int kind;
      kind = test_random.below(10);
      if (kind < 5) begin
        return word_column(test_random.range(1, 30), 0, 48, 5);
      end
      if (kind < 8) begin
        return word_column(test_random.range(1, 8), 0, 12, 20);
      end
      return word_column(test_random.range(1, 4), 8, 120, 0);
    endfunction

    function bit traffic_pending();
      return code_expect.size() > 0 || len_expect.size() > 0 || str_queue.size() > 0 || len_queue.size() > 0 ||
             ports.s_str_tvalid || ports.s_len_valid;
    endfunction

    task wait_cycles(input int cycles);
      repeat (cycles) begin
        wait_core_edge();
      end
    endtask

    task wait_beats(input int count);
      int target;
      target = str_transfers + count;
      while (str_transfers < target) begin
        wait_core_edge();
      end
    endtask

    // Waits until s_str stops
    task wait_input_stopped(input int cycles);
      int idle;
      int taken;
      idle = 0;
      while (idle < cycles) begin
        taken = str_transfers;
        wait_core_edge();
        idle = (str_transfers == taken) ? idle + 1 : 0;
      end
    endtask

    task wait_cfg_cycles(input int cycles);
      repeat (cycles) begin
        wait_cfg_edge();
      end
    endtask

    // Expected output alone
    task wait_outputs(input int limit, input string what);
      int waited;
      waited = 0;
      while (code_expect.size() > 0 || len_expect.size() > 0) begin
        wait_core_edge();
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d m_code lines and %0d m_len words missing", what, code_expect.size(),
                         len_expect.size()));
          return;
        end
      end
    endtask

    // Expected output and all input
    task wait_drained(input int limit, input string what);
      int waited;
      waited = 0;
      while (traffic_pending()) begin
        wait_core_edge();
        waited++;
        if (waited > limit) begin
          if (code_expect.size() > 0) begin
            fail($sformatf("%s: %0d m_code lines missing, first column %0d line %0d", what, code_expect.size(),
                           code_expect[0].column, code_expect[0].index));
          end
          if (len_expect.size() > 0) begin
            fail($sformatf("%s: %0d m_len words missing, first column %0d string %0d", what, len_expect.size(),
                           len_expect[0].column, len_expect[0].index));
          end
          if (str_queue.size() > 0 || len_queue.size() > 0 || ports.s_str_tvalid || ports.s_len_valid) begin
            fail($sformatf("%s: input not taken, %0d beats and %0d lengths waiting", what, str_queue.size(),
                           len_queue.size()));
          end
          return;
        end
      end
    endtask

    // Random columns kept queued
    task keep_traffic(input int cycles);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (str_queue.size() < 48) begin
          send_column(random_column(), dut_table);
        end
        wait_core_edge();
      end
    endtask

    task check_counters(input string what);
      expect_read(ADDR_COLUMNS,   32'(total_columns),   {what, ": COLUMNS"});
      expect_read(ADDR_STRINGS,   32'(total_strings),   {what, ": STRINGS"});
      expect_read(ADDR_BYTES_IN,  32'(total_bytes_in),  {what, ": BYTES_IN"});
      expect_read(ADDR_BYTES_OUT, 32'(total_bytes_out), {what, ": BYTES_OUT"});
    endtask

    function void measure_begin();
      measure_bytes = 0;
      measure_first = -1;
      measure_last  = -1;
      measure_on    = 1'b1;
    endfunction

    function real measure_end();
      measure_on = 1'b0;
      if (measure_first < 0 || measure_last <= measure_first) begin
        return 0.0;
      end
      return real'(measure_bytes) / real'(measure_last - measure_first + 1);
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    int core_resets = 0;
    int cfg_resets  = 0;

    // Core traffic in flight is lost
    function void core_reset_begin();
      ports.core_rst_n = 1'b0;
      str_queue.delete();
      len_queue.delete();
      code_expect.delete();
      len_expect.delete();
      str_wait        = 0;
      len_wait        = 0;
      str_drop        = 1'b1;
      len_drop        = 1'b1;
      total_columns   = 0;
      total_strings   = 0;
      total_bytes_in  = 0;
      total_bytes_out = 0;
      core_resets++;
    endfunction

    function void cfg_reset_begin();
      ports.cfg_rst_n = 1'b0;
      staging_known   = 1'b0;
      cfg_resets++;
    endfunction

    task core_reset_pulse(input real length_ns);
      core_reset_begin();
      #(length_ns);
      ports.core_rst_n = 1'b1;
    endtask

    task cfg_reset_pulse(input real length_ns);
      cfg_reset_begin();
      #(length_ns);
      ports.cfg_rst_n = 1'b1;
    endtask

    // Delays from the call
    task reset_pulses(input bit core, input bit cfg, input real core_delay_ns, input real cfg_delay_ns,
                      input real length_ns);
      fork
        begin
          if (core) begin
            #(core_delay_ns);
            core_reset_pulse(length_ns);
          end
        end
        begin
          if (cfg) begin
            #(cfg_delay_ns);
            cfg_reset_pulse(length_ns);
          end
        end
      join
    endtask

    // Reset release, first table, ENABLE
    task start_run(sce_table code_table);
      #(50.0);
      ports.cfg_rst_n = 1'b1;
      #(7.3);
      ports.core_rst_n = 1'b1;
      wait_cycles(4);
      x_check_armed = 1'b1;
      load_table(code_table);
      expect_read(ADDR_ID, ID_VALUE, "ID after reset");
      set_enable(1'b1);
    endtask

    // -------------------------------------------------------------------------
    // Tables
    // -------------------------------------------------------------------------
    // Absent fields get random bits only on request, as each such row needs four staging writes
    function sce_table word_table(int attempts = 6000, bit scramble = 1'b0);
      sce_table    code_table;
      byte_queue_t sample;
      code_table = new();
      sample     = word_text(test_random, 8000);
      build_table(code_table, test_random, sample, attempts);
      if (scramble) begin
        code_table.scramble_unused(test_random);
      end
      return code_table;
    endfunction

    function logic [127:0] table_row(int index);
      return dut_table.rows[index];
    endfunction

    // Table with some rows redrawn
    function sce_table variant_table(sce_table base, int count);
      sce_table    code_table;
      byte_queue_t sample;
      byte_queue_t symbol;
      int          start;
      int          length;
      int          code;
      int          limits [4] = '{1, 2, 4, 8};
      code_table = new();
      code_table.copy_from(base);
      sample = word_text(test_random, 2000);
      repeat (count) begin
        start = test_random.below(sample.size() - MAX_SYMBOL);
        code_table.clear_row(sample[start]);
        for (int class_index = 0; class_index < 4; class_index++) begin
          if (test_random.chance(60)) begin
            length = (class_index == 0) ? 1 : test_random.range(limits[class_index - 1] + 1, limits[class_index]);
            symbol.delete();
            for (int index = 0; index < length; index++) begin
              symbol.push_back(sample[start + index]);
            end
            code = code_table.free_code(test_random.below(ESCAPE_CODE));
            if (code >= 0 && code_table.fits(symbol)) begin
              code_table.add(symbol, code, test_random.word64());
            end
          end
        end
      end
      return code_table;
    endfunction

    function sce_table fill_table();
      sce_table code_table;
      code_table = new();
      code_table.add_text("x", 1);
      return code_table;
    endfunction

    // Symbol under the first free code. Word text holds random bytes, so a sample symbol can
    // hold the slot. That row is then cleared, and a full table gives up its lowest rows.
    function void add_free(sce_table code_table, byte_queue_t symbol);
      int code;
      if (symbol.size() > 0 && code_table.slot_valid(symbol[0], sce_table::length_class(symbol.size()))) begin
        code_table.clear_row(symbol[0]);
      end
      for (int leading = 0; leading < ROWS && code_table.symbols >= SYMBOL_LIMIT; leading++) begin
        if (leading != symbol[0]) begin
          code_table.clear_row(leading);
        end
      end
      code = code_table.free_code(0);
      if (code < 0 || !code_table.fits(symbol)) begin
        fail("the bench could not add its own symbol to the table");
        return;
      end
      code_table.add(symbol, code, 64'd0);
    endfunction

    // Bytes absent from word text
    function byte_queue_t byte_run(int first, int count);
      byte_queue_t bytes;
      for (int index = 0; index < count; index++) begin
        bytes.push_back(8'(first + index));
      end
      return bytes;
    endfunction

    // =========================================================================
    // Tests
    // =========================================================================

    // -------------------------------------------------------------------------
    // Sustained workload: throughput and latency
    // -------------------------------------------------------------------------
    task test_workload();
      sce_table code_table;
      int       counts [] = '{240, 380, 1, 160, 420, 60, 320};
      real      rate;
      code_table = word_table();
      start_run(code_table);
      set_ready(READY_ON, 100, READY_ON, 100);
      set_gaps(0, 1, 0, 1);

      // Strings of 8 bytes or more, so every beat from the first to the last is taken
      // in its own cycle and every cycle issues a window, string and column ends included
      stream_on = 1'b1;
      foreach (counts[index]) begin
        send_column(word_column(counts[index], 8, 64, 0), dut_table, 0, 1'b1);
      end
      wait_cycles(2);
      measure_begin();
      wait_drained(40000, "workload");
      rate = measure_end();
      note($sformatf("workload stream: %0d beats in %0d cycles, %0d cycles without a beat, %0d string ends in %0d columns",
                     stream_beats, stream_last - stream_first + 1, stream_gaps, stream_ends, stream_columns));
      note($sformatf("workload stream: %0d partial last beats short by %0d bytes", stream_partial, stream_short));
      if (stream_on || stream_beats == 0 || stream_beats != stream_last - stream_first + 1) begin
        fail("the workload stream did not run to its last beat in one span");
      end
      if (probes_loaded) begin
        note($sformatf("workload stream: a window at every table replica in %0d cycles", windows_seen));
        if (windows_seen != stream_beats) begin
          fail($sformatf("%0d windows checked for %0d beats", windows_seen, stream_beats));
        end
      end

      $display("FIGURE bytes_per_cycle %0.4f", rate);
      $display("FIGURE window_bytes 8");
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE cycles %0d", measure_last - measure_first + 1);
      $display("FIGURE traffic_start_ns %0.3f", measure_first_ns);
      $display("FIGURE traffic_end_ns %0.3f", measure_last_ns);
      note($sformatf("workload: %0d bytes in %0d cycles, window rate %0.4f, latency max %0d mean %0.2f over %0d lines",
                     measure_bytes, measure_last - measure_first + 1, rate / 8.0, latency_max,
                     real'(latency_sum) / real'(latency_count), latency_count));
      if (rate / 8.0 < WINDOW_RATE_MIN) begin
        fail($sformatf("window rate %0.4f below %0.2f", rate / 8.0, WINDOW_RATE_MIN));
      end
      if (latency_count == 0) begin
        fail("no latency sample");
      end
      check_counters("workload");
    endtask

    // -------------------------------------------------------------------------
    // Escape windows at every line fill level, spills, pauses
    // -------------------------------------------------------------------------
    task test_escape();
      sce_table    code_table;
      sce_column   column;
      byte_queue_t text;
      byte_queue_t symbols [7];
      code_table = fill_table();
      add_free(code_table, text_of("ABCDEFGH"));
      add_free(code_table, text_of("0123"));
      symbols[0] = byte_run(8'hD0, 2);
      symbols[1] = byte_run(8'hD2, 3);
      symbols[2] = byte_run(8'hD5, 4);
      symbols[3] = byte_run(8'hE0, 5);
      symbols[4] = byte_run(8'hE5, 6);
      symbols[5] = byte_run(8'hF0, 7);
      symbols[6] = byte_run(8'hF7, 8);
      foreach (symbols[index]) begin
        add_free(code_table, symbols[index]);
      end
      start_run(code_table);
      set_ready(READY_ON, 100, READY_ON, 100);

      // every fill level, latency
      for (int fill = 0; fill < 16; fill++) begin
        for (int variant = 0; variant < 3; variant++) begin
          column = new();
          text   = random_text(test_random, fill, "x");
          foreach (text[index]) begin
            column.payload.push_back(text[index]);
          end
          text = escape_text(test_random, 8 * (variant + 1) + test_random.range(0, 7), dut_table);
          foreach (text[index]) begin
            column.payload.push_back(text[index]);
          end
          column.lengths.push_back(column.payload.size());
          send_column(column, dut_table, 40, 1'b1);
        end
      end
      wait_drained(20000, "escape fill levels");
      note($sformatf("escape: latency max %0d over %0d isolated lines", latency_max, latency_count));

      // symbols cut by a string end, at every offset and length
      for (int offset = 0; offset < BEAT_BYTES; offset++) begin
        foreach (symbols[index]) begin
          for (int split = 1; split < symbols[index].size(); split++) begin
            column = new();
            text   = escape_text(test_random, offset, dut_table);
            for (int place = 0; place < split; place++) begin
              text.push_back(symbols[index][place]);
            end
            column.add_string(text);
            text.delete();
            for (int place = split; place < symbols[index].size(); place++) begin
              text.push_back(symbols[index][place]);
            end
            text = {text, symbols[index]};
            column.add_string(text);
            send_column(column, dut_table);
          end
        end
      end
      wait_drained(20000, "symbols cut by a string end");

      // pauses and tlast after spills
      for (int count = 0; count < 24; count++) begin
        column = new();
        text   = random_text(test_random, test_random.range(0, 15), "x");
        foreach (text[index]) begin
          column.payload.push_back(text[index]);
        end
        text = escape_text(test_random, test_random.range(17, 60), dut_table);
        foreach (text[index]) begin
          column.payload.push_back(text[index]);
        end
        column.lengths.push_back(column.payload.size());
        send_column(column, dut_table, 0, 1'b0, test_random.range(2, column.beat_count() - 1),
                    test_random.range(20, 90));
      end
      wait_drained(20000, "escape pauses");

      // back-to-back escape columns
      for (int count = 0; count < 60; count++) begin
        column = new();
        repeat (test_random.range(1, 5)) begin
          text = escape_text(test_random, test_random.range(0, 40), dut_table);
          column.add_string(text);
        end
        send_column(column, dut_table);
      end
      wait_drained(20000, "escape columns back to back");

      // with stalls and gaps
      set_ready(READY_BURSTS, 30, READY_RANDOM, 70);
      set_gaps(10, 3, 10, 3);
      for (int count = 0; count < 60; count++) begin
        column = new();
        repeat (test_random.range(1, 5)) begin
          if (test_random.chance(30)) begin
            text = random_text(test_random, test_random.range(0, 20), "x0123ABCDEFGH");
          end else begin
            text = escape_text(test_random, test_random.range(0, 40), dut_table);
          end
          column.add_string(text);
        end
        send_column(column, dut_table);
      end
      wait_drained(30000, "escape columns with stalls");
      set_ready(READY_ON, 100, READY_ON, 100);
      check_counters("escape");
    endtask

    // -------------------------------------------------------------------------
    // Short columns with m_code stalls, ready toggling, empty strings
    // -------------------------------------------------------------------------
    task test_short_columns();
      sce_table    code_table;
      sce_column   column;
      byte_queue_t text;
      code_table = word_table();
      start_run(code_table);

      // one-beat columns, m_code stalled
      set_ready(READY_OFF, 0, READY_ON, 100);
      for (int count = 0; count < 3; count++) begin
        send_column(word_column(1, 1, 8, 0), dut_table);
      end
      wait_cycles(300);
      set_ready(READY_ON, 100, READY_ON, 100);
      wait_drained(2000, "one-beat columns after a stall");

      // many short columns with stalls
      set_ready(READY_BURSTS, 40, READY_RANDOM, 70);
      set_gaps(20, 4, 20, 4);
      for (int count = 0; count < 300; count++) begin
        send_column(word_column(test_random.range(1, 3), 0, 12, 15), dut_table);
      end
      wait_drained(40000, "short columns with m_code stalls");

      // ready toggling every cycle
      set_ready(READY_TOGGLE, 0, READY_TOGGLE, 0);
      set_gaps(0, 1, 0, 1);
      for (int count = 0; count < 80; count++) begin
        send_column(random_column(), dut_table);
      end
      wait_drained(40000, "ready toggling");

      // empty strings and columns
      set_ready(READY_RANDOM, 60, READY_RANDOM, 60);
      column = new();
      column.add_empty(1);
      send_column(column, dut_table);
      column = new();
      column.add_empty(20);
      send_column(column, dut_table);
      column = new();
      column.add_empty(9);
      text = word_text(test_random, 3);
      column.add_string(text);
      column.add_empty(3);
      send_column(column, dut_table);
      column = new();
      column.add_empty(1);
      text = word_text(test_random, 8);
      column.add_string(text);
      column.add_empty(1);
      send_column(column, dut_table);
      column = new();
      column.add_empty(8);
      send_column(column, dut_table);
      for (int count = 0; count < 40; count++) begin
        column = new();
        column.add_empty(test_random.range(0, 12));
        if (test_random.chance(60)) begin
          text = word_text(test_random, test_random.range(1, 20));
          column.add_string(text);
        end
        column.add_empty(test_random.range(1, 12));
        send_column(column, dut_table);
      end
      wait_drained(20000, "empty strings");
      set_ready(READY_ON, 100, READY_ON, 100);
      check_counters("short columns");

      // latency of short strings at full rate
      short_string_latency();
      short_behind_long();
      zero_length_latency();
    endtask

    // -------------------------------------------------------------------------
    // m_len stalls: window rate afterwards, overflow store fill and drain
    // -------------------------------------------------------------------------
    task test_length_stalls();
      sce_table    code_table;
      real         rate;
      int          earlier;
      int          held;
      int          delivered;
      int          waited;
      logic [31:0] value;
      code_table = word_table();
      start_run(code_table);
      set_ready(READY_ON, 100, READY_ON, 100);

      // short stalls, then the rate
      for (int count = 0; count < 4; count++) begin
        send_column(word_column(300, 8, 15, 0), dut_table);
      end
      wait_cycles(40);
      for (int count = 0; count < 6; count++) begin
        wait_cycles(120);
        len_ready_mode = READY_OFF;
        wait_cycles(1 + count % 2);
        len_ready_mode = READY_ON;
      end
      wait_cycles(60);
      measure_begin();
      while (str_queue.size() > 16) begin
        wait_core_edge();
      end
      rate = measure_end();
      note($sformatf("window rate after short m_len stalls: %0.4f over %0d cycles", rate / 8.0,
                     measure_last - measure_first + 1));
      if (rate / 8.0 < WINDOW_RATE_MIN) begin
        fail($sformatf("window rate %0.4f after short m_len stalls is below %0.2f", rate / 8.0, WINDOW_RATE_MIN));
      end
      wait_drained(20000, "short m_len stalls");

      // Every beat in its own cycle through stalls of 1 to 10 cycles. Strings of 8 bytes
      // or more end at most once a window, so such a stall leaves more than 8 entries of
      // the staging queue unreserved. No length may enter the overflow store, and window
      // issue is never held for its drain.
      stream_first = -1;
      stream_beats = 0;
      stream_gaps  = 0;
      for (int count = 0; count < 4; count++) begin
        send_column(word_column(300, 8, 15, 0), dut_table);
      end
      stream_on = 1'b1;
      wait_cycles(30);
      for (int stall = 1; stall <= 10; stall++) begin
        len_ready_mode = READY_OFF;
        wait_cycles(stall);
        len_ready_mode = READY_ON;
        wait_cycles(50 + stall);
      end
      wait_drained(20000, "beats through short m_len stalls");
      note($sformatf("short m_len stalls: %0d beats in %0d cycles, %0d cycles without a beat", stream_beats,
                     stream_last - stream_first + 1, stream_gaps));
      if (stream_on || stream_beats == 0 || stream_beats != stream_last - stream_first + 1) begin
        fail("beats did not pass one per cycle through short m_len stalls");
      end

      // overflow store filled and drained
      len_ready_mode = READY_OFF;
      held           = total_strings;
      for (int count = 0; count < 3; count++) begin
        send_column(word_column(400, 1, 7, 3), dut_table);
      end
      wait_cycles(2500);
      earlier = str_transfers;
      wait_cycles(200);
      if (str_transfers != earlier) begin
        fail("s_str still takes beats after a long m_len stall");
      end
      reg_read(ADDR_STRINGS, value);
      held = int'(value) - held;
      note($sformatf("long m_len stall: %0d compressed lengths made and held when window issue stopped", held));
      if (held < OVERFLOW_ENTRIES) begin
        fail($sformatf("window issue stopped with %0d lengths held behind a stalled m_len, below the %0d-entry store",
                       held, OVERFLOW_ENTRIES));
      end

      // Window issue stays stopped until the full store is empty, so no beat is taken before
      // its lengths have passed into the output register slice, which holds two of them.
      if (ports.s_str_tvalid !== 1'b1) begin
        fail("no beat waits on s_str when m_len is released after the long stall");
      end
      earlier        = str_transfers;
      delivered      = mlen_transfers;
      waited         = 0;
      len_ready_mode = READY_ON;
      while (str_transfers == earlier && waited < 4000) begin
        wait_core_edge();
        waited++;
      end
      delivered = mlen_transfers - delivered;
      note($sformatf("overflow drain: %0d compressed lengths left before the next beat was taken", delivered));
      if (delivered < OVERFLOW_ENTRIES - 2) begin
        fail($sformatf("s_str took a beat after %0d m_len words, before the %0d-entry overflow store was empty",
                       delivered, OVERFLOW_ENTRIES));
      end
      wait_drained(20000, "overflow drain");

      // drain with lengths in flight
      for (int count = 0; count < 6; count++) begin
        send_column(word_column(200, 1, 20, 5), dut_table);
      end
      for (int count = 0; count < 4; count++) begin
        len_ready_mode = READY_OFF;
        wait_cycles(test_random.range(100, 400));
        len_ready_mode = READY_ON;
        wait_cycles(test_random.range(5, 60));
      end
      set_ready(READY_BURSTS, 20, READY_RANDOM, 60);
      wait_drained(20000, "overflow drain with lengths in flight");
      set_ready(READY_ON, 100, READY_ON, 100);
      check_counters("length stalls");

      // long strings behind a long stall
      long_string_stalls();

      // zero-length strings behind a long stall
      zero_length_stalls();
    endtask

    // -------------------------------------------------------------------------
    // One-byte strings, zero-length runs, column end in the lookahead
    // -------------------------------------------------------------------------
    task test_tiny_strings();
      sce_table    code_table;
      sce_column   column;
      byte_queue_t text;
      byte_queue_t first;
      byte_queue_t second;
      byte_queue_t third;
      int          runs [] = '{9, 16, 17, 24, 40, 64, 100, 200};
      int          long_runs [] = '{20, 33, 57, 31, 120, 300, 26, 45};
      int          run_length;
      int          held;
      int          capacity;
      logic [31:0] value;
      first      = byte_run(8'hA0, 8);
      second     = byte_run(8'hB0, 8);
      third      = byte_run(8'hC0, 5);
      code_table = word_table(1500);
      add_free(code_table, first);
      add_free(code_table, second);
      add_free(code_table, third);
      start_run(code_table);

      // one-byte strings with m_len stalls
      set_ready(READY_RANDOM, 80, READY_BURSTS, 30);
      for (int count = 0; count < 3; count++) begin
        send_column(word_column(500, 1, 1, 0), dut_table);
      end
      wait_drained(20000, "one-byte strings");

      // zero-length runs, m_len stalls
      set_ready(READY_ON, 100, READY_BURSTS, 60);
      foreach (runs[index]) begin
        column = new();
        column.add_empty(runs[index]);
        repeat (5) begin
          text = word_text(test_random, test_random.range(1, 7));
          column.add_string(text);
        end
        column.add_empty(runs[index]);
        text = word_text(test_random, test_random.range(8, 20));
        column.add_string(text);
        column.add_empty(runs[index] + 3);
        send_column(column, dut_table);
      end
      column = new();
      for (int count = 0; count < 60; count++) begin
        column.add_empty(test_random.range(0, 30));
        text = word_text(test_random, test_random.range(1, 12));
        column.add_string(text);
      end
      send_column(column, dut_table);
      wait_drained(20000, "zero-length runs");

      // Long empty runs behind an end at each position
      // A run of 31 or more empty strings puts 24 or more ends beyond the window's eight at one
      // position, so each position 1 to 7 gets such runs, and position 0 puts the run on a beat boundary.
      // The second pass stalls m_len in bursts and the third holds it until input stops, so that
      // the ends-only windows back up behind the length path.
      for (int pass = 0; pass < 3; pass++) begin
        case (pass)
          0:       set_ready(READY_ON, 100, READY_ON, 100);
          1:       set_ready(READY_RANDOM, 80, READY_BURSTS, 200);
          default: set_ready(READY_ON, 100, READY_OFF, 0);
        endcase
        for (int position = 0; position < 8; position++) begin
          column = new();
          text   = word_text(test_random, 8 * (1 + position % 2) + position);
          column.add_string(text);
          column.add_empty(long_runs[(position + pass) % long_runs.size()]);
          text = word_text(test_random, test_random.range(1, 7));
          column.add_string(text);
          run_length = long_runs[(position + pass + 3) % long_runs.size()];
          column.add_empty(run_length);
          text = word_text(test_random, test_random.range(9, 15));
          column.add_string(text);
          column.add_empty(run_length / 2);
          send_column(column, dut_table);
        end
        if (pass == 2) begin
          wait_input_stopped(40);
          len_ready_mode = READY_ON;
        end
        wait_drained(40000, "long zero-length runs");
      end

      // Column end inside the lookahead, with m_len stalled. The filler count moves the point at which
      // the length path fills, so that in some rounds only the column's empty last window is held.
      set_ready(READY_ON, 100, READY_OFF, 0);
      capacity = total_strings;
      send_column(word_column(600, 1, 1, 0), dut_table);
      wait_input_stopped(40);
      reg_read(ADDR_STRINGS, value);
      capacity = int'(value) - capacity;
      len_ready_mode = READY_ON;
      wait_drained(20000, "length path capacity");
      held = 0;
      for (int round = 0; round < 40; round++) begin
        set_ready(READY_ON, 100, READY_OFF, 0);
        send_column(word_column((capacity > 20 ? capacity - 20 : 1) + round, 1, 1, 0), dut_table);
        column = new();
        column.add_empty(round % 2);
        text = {escape_text(test_random, round % 3, dut_table), first, escape_text(test_random, 7, dut_table),
                (round % 4 == 3) ? third : second};
        column.add_string(text);
        column.add_empty((round / 2) % 2);
        send_column(column, dut_table);
        wait_input_stopped(40);

        // tlast out, last window held
        reg_read(ADDR_STRINGS, value);
        if (value < 32'(total_strings) && code_expect.size() == 0) begin
          held++;
        end
        len_ready_mode = READY_ON;
        wait_drained(20000, "column end in the lookahead");
      end
      note($sformatf("column end in the lookahead: last window held after tlast in %0d of 40 rounds around %0d lengths",
                     held, capacity));
      if (held == 0) begin
        fail("no round held the last window behind a stalled m_len after tlast; move the filler counts");
      end

      // with input behind it
      set_ready(READY_RANDOM, 70, READY_RANDOM, 30);
      for (int count = 0; count < 30; count++) begin
        column = new();
        text   = {escape_text(test_random, test_random.range(0, 9), dut_table), first};
        column.add_string(text);
        send_column(column, dut_table);
        send_column(word_column(test_random.range(1, 5), 0, 9, 20), dut_table);
      end
      wait_drained(20000, "lookahead ends with stalls");
      set_ready(READY_ON, 100, READY_ON, 100);
      check_counters("tiny strings");
    endtask

    // -------------------------------------------------------------------------
    // Each east stream stalled on its own
    // -------------------------------------------------------------------------
    task test_east_stalls();
      sce_table    code_table;
      int          earlier;
      int          written;
      logic [31:0] value;
      code_table = word_table();
      start_run(code_table);
      set_gaps(5, 6, 5, 6);

      set_ready(READY_RANDOM, 30, READY_ON, 100);
      keep_traffic(1500);
      set_ready(READY_ON, 100, READY_RANDOM, 20);
      keep_traffic(1500);

      // m_code held: a pair fills before the west port stops, since a pair swaps only once drained
      set_ready(READY_ON, 100, READY_ON, 100);
      wait_drained(40000, "east stalls before the full buffer");
      set_gaps(0, 1, 0, 1);
      reg_read(ADDR_BYTES_OUT, value);
      written = int'(value);
      code_ready_mode = READY_OFF;
      for (int count = 0; count < 3; count++) begin
        send_column(word_column(300, 16, 64, 0), dut_table);
      end
      wait_input_stopped(200);
      reg_read(ADDR_BYTES_OUT, value);
      written = int'(value) - written;
      note($sformatf("m_code held: %0d code bytes written when the west port stopped", written));
      if (written < (PAIR_LINES - 4) * LINE_BYTES) begin
        fail($sformatf("west port stopped with %0d code bytes written behind a stalled m_code, below a %0d-line pair",
                       written, PAIR_LINES));
      end
      code_ready_mode = READY_ON;
      wait_drained(40000, "full output buffer");
      set_gaps(5, 6, 5, 6);

      // m_code held: lengths keep moving
      set_ready(READY_OFF, 0, READY_ON, 100);
      earlier = mlen_transfers;
      keep_traffic(900);
      if (mlen_transfers == earlier) begin
        fail("m_len made no progress while m_code was stalled");
      end

      // m_len held: codes keep moving
      set_ready(READY_ON, 100, READY_OFF, 0);
      earlier = code_transfers;
      keep_traffic(900);
      if (code_transfers == earlier) begin
        fail("m_code made no progress while m_len was stalled");
      end

      set_ready(READY_BURSTS, 60, READY_BURSTS, 90);
      keep_traffic(2500);
      set_ready(READY_RANDOM, 50, READY_BURSTS, 20);
      keep_traffic(1500);
      set_ready(READY_ON, 100, READY_ON, 100);
      wait_drained(40000, "east stalls");
      check_counters("east stalls");
    endtask

    // -------------------------------------------------------------------------
    // Length sum errors
    // -------------------------------------------------------------------------
    task test_length_errors();
      sce_table    code_table;
      sce_column   column;
      logic [31:0] status;
      int          polls;
      int          str_before;
      int          len_before;
      int          final_string;
      int          spill;
      bit          alone;
      string       kinds [] = '{"short sum", "short by a beat", "short by 13", "long sum", "long by 40",
                                 "missing last marker", "lengths end a beat early"};
      byte_queue_t text;
      code_table = word_table();
      start_run(code_table);
      set_ready(READY_RANDOM, 80, READY_RANDOM, 80);

      foreach (kinds[kind]) begin
        // good, faulty and later columns
        for (int count = 0; count < 3; count++) begin
          send_column(random_column(), dut_table);
        end
        // the last string is long, and the column ends on a beat boundary or spills past one
        alone  = (kind == 6);
        spill  = alone ? test_random.range(1, 8) : 0;
        column = word_column(test_random.range(3, 12), 4, 30, 0);
        text   = word_text(test_random, 24 + (8 - (column.payload.size() + 24) % 8) % 8 + spill);
        column.add_string(text);
        final_string = column.lengths.size() - 1;
        case (kind)
          0:       column.lengths[final_string] = column.lengths[final_string] - 3;
          1:       column.lengths[final_string] = column.lengths[final_string] - 8;
          2:       column.lengths[final_string] = column.lengths[final_string] - 13;
          3:       column.lengths[final_string] = column.lengths[final_string] + 5;
          4:       column.lengths[final_string] = column.lengths[final_string] + 40;
          5:       column.unmarked = 1'b1;
          default: column.lengths[final_string] = column.lengths[final_string] - spill;
        endcase
        ignore_extra = 1'b1;
        send_unchecked(column);

        // In the last case the lengths add up at the beat boundary before the tlast beat. Its
        // later columns wait for LEN_ERROR, so that the column's own end must raise it.
        if (!alone) begin
          for (int count = 0; count < 3; count++) begin
            send_unchecked(word_column(test_random.range(2, 6), 4, 30, 0));
          end
        end

        polls = 0;
        do begin
          read_status(status);
          polls++;
          if (polls > 200) begin
            fail($sformatf("%s: LEN_ERROR not set (STATUS %08h)", kinds[kind], status));
            break;
          end
        end while (status[STATUS_LEN_ERROR] !== 1'b1);
        wait_outputs(20000, {kinds[kind], ": columns before the error"});
        if (alone) begin
          for (int count = 0; count < 3; count++) begin
            send_unchecked(word_column(test_random.range(2, 6), 4, 30, 0));
          end
        end

        // west ports stopped, bit sticky
        wait_cycles(50);
        str_before = str_transfers;
        len_before = len_transfers;
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
        wait_cycles(1500);
        if (str_transfers != str_before || len_transfers != len_before) begin
          fail($sformatf("%s: %0d beats and %0d lengths taken after LEN_ERROR", kinds[kind],
                         str_transfers - str_before, len_transfers - len_before));
        end
        if (seen.s_str_tready !== 1'b0 || seen.s_len_ready !== 1'b0) begin
          fail($sformatf("%s: west ready high after LEN_ERROR", kinds[kind]));
        end
        read_status(status);
        if (status[STATUS_LEN_ERROR] !== 1'b1) begin
          fail($sformatf("%s: LEN_ERROR cleared by a write (STATUS %08h)", kinds[kind], status));
        end

        // core reset clears it
        wait_core_edge();
        #(0.2);
        core_reset_pulse(RESET_MINIMUM_NS);
        ignore_extra = 1'b0;
        wait_core_running(kinds[kind]);
        read_status(status);
        if (status[STATUS_LEN_ERROR] !== 1'b0) begin
          fail($sformatf("%s: LEN_ERROR still set after core reset (STATUS %08h)", kinds[kind], status));
        end
        for (int count = 0; count < 3; count++) begin
          send_column(random_column(), dut_table);
        end
        wait_drained(20000, {kinds[kind], ": columns after core reset"});
        check_counters(kinds[kind]);
      end

      // errors with nothing sent after the column
      full_beat_errors();
    endtask

    // -------------------------------------------------------------------------
    // Table access while busy, after cfg reset, at a column boundary, reloads
    // -------------------------------------------------------------------------
    task test_table_access();
      sce_table     code_table;
      sce_table     next_table;
      sce_column    column;
      logic [31:0]  status;
      int           index;
      int           second;
      int           waited;
      code_table = word_table();
      start_run(code_table);
      set_ready(READY_ON, 100, READY_ON, 100);

      // refused in mid-column
      send_column(word_column(400, 8, 40, 0), dut_table);
      wait_beats(20);
      index = int'(ports.s_str_tdata[7:0]);
      write_staging(~dut_table.rows[index] & {1'b0, {127{1'b1}}});
      reg_write(ADDR_TABLE_INDEX, 32'(index));
      reg_write(ADDR_TABLE_CMD, COMMAND_WRITE);
      expect_errors(1'b1, 1'b0, "table write in mid-column");
      reg_write(ADDR_TABLE_CMD, COMMAND_READ);
      expect_errors(1'b1, 1'b0, "table read in mid-column");
      for (int part = 0; part < 4; part++) begin
        expect_read(ADDR_TABLE_DATA + 16'(4 * part), staging_shadow[part], "staging after a refused read");
      end
      wait_drained(20000, "column with refused accesses");

      // paused column, ENABLE cleared
      send_column(word_column(200, 8, 40, 0), dut_table);
      wait_beats(20);
      str_hold = 1'b1;
      wait_cycles(20);
      set_enable(1'b0);
      wait_cfg_cycles(20);
      read_status(status);
      if (status[STATUS_IDLE] !== 1'b0) begin
        fail($sformatf("IDLE set with a column open (STATUS %08h)", status));
      end
      index = test_random.below(ROWS);
      write_row(index, ~dut_table.rows[index] & {1'b0, {127{1'b1}}});
      expect_errors(1'b1, 1'b0, "table write with the input paused");
      str_hold = 1'b0;
      wait_drained(20000, "paused column");
      wait_idle("after the paused column");
      check_rows(0, 8, 1);
      set_enable(1'b1);

      // cfg reset alone in mid-column
      send_column(word_column(200, 8, 40, 0), dut_table);
      send_column(word_column(50, 8, 40, 0), dut_table);
      second = column_serial - 1;
      wait_beats(100);
      str_hold = 1'b1;
      wait_cycles(10);
      wait_cfg_edge();
      #(1.1);
      cfg_reset_pulse(RESET_MINIMUM_NS);
      expect_read(ADDR_CTRL, 32'd0, "CTRL after cfg reset");
      index = test_random.below(ROWS);
      write_row(index, ~dut_table.rows[index] & {1'b0, {127{1'b1}}});
      expect_errors(1'b1, 1'b0, "table write after cfg reset in mid-column");
      str_hold = 1'b0;
      waited   = 0;
      while (code_expect.size() > 0 && code_expect[0].column != second && waited < 20000) begin
        wait_core_edge();
        waited++;
      end
      wait_cycles(300);
      if (code_expect.size() == 0 || code_expect[0].column != second || code_expect[0].index != 0 ||
          len_expect.size() == 0 || len_expect[0].column != second || len_expect[0].index != 0) begin
        fail("the column open at the cfg reset did not end, or the next one started without ENABLE");
      end
      set_enable(1'b1);
      wait_drained(20000, "column across a cfg reset");

      // next column waiting, ENABLE cleared
      next_table = variant_table(dut_table, 40);
      send_column(word_column(300, 8, 40, 0), dut_table);
      send_column(word_column(40, 8, 40, 0), next_table);
      second = column_serial - 1;
      wait_beats(100);
      set_enable(1'b0);
      waited = 0;
      while (code_expect.size() > 0 && code_expect[0].column != second && waited < 20000) begin
        wait_core_edge();
        waited++;
      end
      wait_idle("column boundary with ENABLE cleared");
      load_table(next_table);
      check_rows(0, 8, 2);
      set_enable(1'b1);
      wait_drained(20000, "column after a table change");

      // table write right after ENABLE, either order
      for (int round = 0; round < 4; round++) begin
        logic [127:0] changed;
        int           column_id;
        set_enable(1'b0);
        wait_idle("write after ENABLE");
        set_ready(READY_OFF, 0, READY_OFF, 0);
        column    = word_column(20, 8, 40, 0);
        index     = column.payload[0];
        changed   = (round % 2 == 0) ? 128'd0 : variant_table(dut_table, 0).rows[(index + 1) % ROWS];
        column_id = column_serial;
        send_unchecked(column);
        write_staging(changed);
        reg_write(ADDR_TABLE_INDEX, 32'(index));
        if (round >= 2) begin
          wait_cfg_cycles(round * 3);
        end
        set_enable(1'b1);
        reg_write(ADDR_TABLE_CMD, COMMAND_WRITE);
        read_status(status);
        if (!status[STATUS_ACCESS_ERROR]) begin
          dut_table.set_row(index, changed);
        end
        note($sformatf("table write right after ENABLE: %s", status[STATUS_ACCESS_ERROR] ? "refused" : "done"));
        clear_status_errors();
        expect_column(column, dut_table, column_id);
        set_ready(READY_ON, 100, READY_ON, 100);
        wait_drained(20000, "table write right after ENABLE");
      end

      // reloads between columns
      for (int round = 0; round < 3; round++) begin
        for (int count = 0; count < 5; count++) begin
          send_column(random_column(), dut_table);
        end
        wait_drained(20000, "columns before a reload");
        set_enable(1'b0);
        wait_idle("reload");
        next_table = variant_table(dut_table, 12);
        load_table(next_table);
        check_rows(round, 3, 2);
        set_enable(1'b1);
      end

      // one replica made to differ, through the macro's back door
      if (probes_loaded) begin
        set_enable(1'b0);
        wait_idle("replica reads");
        for (int replica = 0; replica < 8; replica++) begin
          read_replicas(replica, test_random.below(ROWS));
        end
        set_enable(1'b1);
      end else begin
        note("replica reads skipped: the white-box probes are not loaded");
      end

      for (int count = 0; count < 5; count++) begin
        send_column(random_column(), dut_table);
      end
      wait_drained(20000, "columns after the last reload");
      check_counters("table access");

      // reload behind a column taken before ENABLE fell
      table_before_disable();
    endtask

    // Row of one replica changed behind the port, read from all eight, then written back
    task read_replicas(input int replica, input int index);
      logic [127:0] changed;
      logic [127:0] expected;
      logic [127:0] readback;
      int           waited;
      changed = dut_table.rows[index] ^ (({test_random.next(), test_random.next(), test_random.next(),
                                          test_random.next()} | 128'd1) & {1'b0, {127{1'b1}}});
      door_replica = replica;
      door_row     = index;
      door_value   = changed;
      door_pending = 1'b1;
      waited       = 0;
      while (door_pending && waited < 8) begin
        wait_core_edge();
        waited++;
      end
      if (door_pending) begin
        door_pending = 1'b0;
        fail($sformatf("no table macro took the back-door write to replica %0d", replica));
        return;
      end
      for (int other = 0; other < 8; other++) begin
        read_row(other, index, readback);
        expected = (other == replica) ? changed : dut_table.rows[index];
        if (readback !== expected) begin
          fail($sformatf("row %0d changed in replica %0d alone: replica %0d reads %032h, expected %032h", index, replica,
                         other, readback, expected));
        end
      end
      write_row(index, dut_table.rows[index]);
      read_row(replica, index, readback);
      if (readback !== dut_table.rows[index]) begin
        fail($sformatf("row %0d of replica %0d reads %032h after it was written back", index, replica, readback));
      end
    endtask

    // -------------------------------------------------------------------------
    // Every register, W1C bits, unmapped addresses
    // -------------------------------------------------------------------------
    task test_registers();
      sce_table     code_table;
      logic [31:0]  value;
      logic [31:0]  status;
      logic [127:0] row;
      logic [15:0]  mapped   [] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_TABLE_INDEX, ADDR_TABLE_CMD,
                                    ADDR_TABLE_DATA, ADDR_TABLE_DATA + 16'd4, ADDR_TABLE_DATA + 16'd8,
                                    ADDR_TABLE_DATA + 16'd12, ADDR_COLUMNS, ADDR_STRINGS, ADDR_BYTES_IN,
                                    ADDR_BYTES_OUT};
      logic [15:0]  unmapped [$];
      bit           listed   [logic [15:0]];
      code_table = word_table(6000, 1'b1);
      start_run(code_table);
      set_ready(READY_ON, 100, READY_ON, 100);

      // reset values
      expect_read(ADDR_ID, ID_VALUE, "ID");
      expect_read(ADDR_CTRL, 32'd1, "CTRL");
      expect_read(ADDR_TABLE_CMD, 32'd0, "TABLE_CMD reads 0");
      check_counters("counters after reset");

      // writable fields
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      expect_read(ADDR_CTRL, 32'd0, "CTRL bits above ENABLE");
      wait_idle("ENABLE cleared");
      read_status(status);
      if (status !== 32'h0000_0001) begin
        fail($sformatf("STATUS %08h while idle, expected 00000001", status));
      end
      reg_write(ADDR_TABLE_INDEX, 32'hFFFF_FFFF);
      expect_read(ADDR_TABLE_INDEX, 32'h0000_07FF, "TABLE_INDEX fields");
      reg_write(ADDR_TABLE_INDEX, 32'h0000_0512);
      expect_read(ADDR_TABLE_INDEX, 32'h0000_0512, "TABLE_INDEX");
      for (int part = 0; part < 4; part++) begin
        value = test_random.next();
        reg_write(ADDR_TABLE_DATA + 16'(4 * part), value);
        staging_shadow[part] = value;
      end
      for (int part = 0; part < 4; part++) begin
        expect_read(ADDR_TABLE_DATA + 16'(4 * part), staging_shadow[part], "TABLE_DATA");
      end

      // read-only registers ignore writes
      reg_write(ADDR_ID, 32'h0);
      expect_read(ADDR_ID, ID_VALUE, "ID after a write");
      reg_write(ADDR_COLUMNS, 32'h1234);
      reg_write(ADDR_STRINGS, 32'h1234);
      reg_write(ADDR_BYTES_IN, 32'h1234);
      reg_write(ADDR_BYTES_OUT, 32'h1234);
      check_counters("counters after writes");
      reg_write(ADDR_STATUS, 32'hFFFF_FFF3);
      read_status(status);
      if (status !== 32'h0000_0001) begin
        fail($sformatf("STATUS %08h after writing its read-only bits", status));
      end

      // unmapped addresses next to each register
      foreach (mapped[index]) begin
        listed[mapped[index]] = 1'b1;
      end
      foreach (mapped[index]) begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          logic [15:0] address;
          address = mapped[index] ^ 16'(1 << bit_index);
          if (!listed.exists(address)) begin
            listed[address] = 1'b1;
            unmapped.push_back(address);
          end
        end
      end
      foreach (unmapped[index]) begin
        expect_read(unmapped[index], 32'd0, $sformatf("unmapped %04h", unmapped[index]));
        reg_write(unmapped[index], 32'hFFFF_FFFF);
      end
      expect_read(ADDR_CTRL, 32'd0, "CTRL after unmapped writes");
      expect_read(ADDR_TABLE_INDEX, 32'h0000_0512, "TABLE_INDEX after unmapped writes");
      for (int part = 0; part < 4; part++) begin
        expect_read(ADDR_TABLE_DATA + 16'(4 * part), staging_shadow[part], "TABLE_DATA after unmapped writes");
      end
      staging_known = 1'b1;

      // every replica
      row = {test_random.next(), test_random.next(), test_random.next(), test_random.next()} & {1'b0, {127{1'b1}}};
      write_staging(row);
      reg_write(ADDR_TABLE_INDEX, 32'h0000_0633);
      reg_write(ADDR_TABLE_CMD, COMMAND_WRITE);
      dut_table.set_row('h33, row);
      expect_errors(1'b0, 1'b0, "row write with a replica field");
      check_rows(0, 8, 3);
      for (int replica = 0; replica < 8; replica++) begin
        logic [127:0] readback;
        read_row(replica, 'h33, readback);
        if (readback !== row) begin
          fail($sformatf("row 33 replica %0d reads %032h, expected %032h", replica, readback, row));
        end
      end
      write_row('h33, code_table.rows['h33]);
      dut_table.set_row('h33, code_table.rows['h33]);

      // other command values do nothing
      write_staging(~table_row('h21) & {1'b0, {127{1'b1}}});
      reg_write(ADDR_TABLE_INDEX, 32'h0000_0021);
      reg_write(ADDR_TABLE_CMD, 32'd0);
      reg_write(ADDR_TABLE_CMD, 32'd3);
      reg_write(ADDR_TABLE_CMD, 32'hFFFF_FFFF);
      set_enable(1'b1);
      reg_write(ADDR_TABLE_CMD, 32'd7);
      expect_errors(1'b0, 1'b0, "other TABLE_CMD values");
      for (int part = 0; part < 4; part++) begin
        expect_read(ADDR_TABLE_DATA + 16'(4 * part), staging_shadow[part], "staging after other commands");
      end
      set_enable(1'b0);
      wait_idle("after other commands");
      check_rows(1, 1, 1);
      begin
        logic [127:0] seen_row;
        read_row(2, 8'h21, seen_row);
        if (seen_row !== dut_table.rows[8'h21]) begin
          fail("another TABLE_CMD value changed the table");
        end
      end

      // ACCESS_ERROR and its clear
      set_enable(1'b1);
      write_row('h44, ~code_table.rows['h44] & {1'b0, {127{1'b1}}});
      read_status(status);
      if (status[STATUS_ACCESS_ERROR] !== 1'b1) begin
        fail($sformatf("table write while enabled: STATUS %08h without ACCESS_ERROR", status));
      end
      reg_write(ADDR_STATUS, 32'h0000_0000);
      read_status(status);
      if (status[STATUS_ACCESS_ERROR] !== 1'b1) begin
        fail("ACCESS_ERROR cleared by writing 0");
      end
      reg_write(ADDR_STATUS, 32'h0000_0008);
      read_status(status);
      if (status[STATUS_ACCESS_ERROR] !== 1'b1) begin
        fail("ACCESS_ERROR cleared by writing RESET_ERROR's bit");
      end
      reg_write(ADDR_STATUS, 32'h0000_0004);
      read_status(status);
      if (status[STATUS_ACCESS_ERROR] !== 1'b0) begin
        fail("ACCESS_ERROR not cleared by writing 1");
      end
      set_enable(1'b0);
      wait_idle("after the refused write");
      check_rows(0, 8, 1);
      begin
        logic [127:0] readback;
        read_row(3, 'h44, readback);
        if (readback !== code_table.rows['h44]) begin
          fail("a refused write changed the table");
        end
      end

      // ENABLE gating and IDLE
      for (int count = 0; count < 5; count++) begin
        send_column(random_column(), dut_table);
      end
      wait_cycles(600);
      if (code_transfers != 0 || mlen_transfers != 0) begin
        fail("output while ENABLE is 0");
      end
      read_status(status);
      if (status[STATUS_IDLE] !== 1'b1) begin
        fail($sformatf("IDLE clear with input waiting and ENABLE 0 (STATUS %08h)", status));
      end
      set_enable(1'b1);
      wait_cfg_cycles(10);
      read_status(status);
      if (status[STATUS_IDLE] !== 1'b0) begin
        fail($sformatf("IDLE set with ENABLE 1 (STATUS %08h)", status));
      end
      wait_drained(20000, "columns after ENABLE");
      for (int count = 0; count < 20; count++) begin
        send_column(random_column(), dut_table);
      end
      wait_drained(20000, "more columns");
      check_counters("counters after traffic");

      // core held in reset
      wait_core_edge();
      #(0.3);
      core_reset_begin();
      wait_cfg_cycles(10);
      read_status(status);
      if (status[STATUS_CORE_IN_RESET] !== 1'b1 || status[STATUS_IDLE] !== 1'b0) begin
        fail($sformatf("STATUS %08h in core reset, expected CORE_IN_RESET 1 and IDLE 0", status));
      end
      expect_read(ADDR_COLUMNS, 32'd0, "COLUMNS in core reset");
      expect_errors(1'b0, 1'b1, "counter read in core reset");
      reg_write(ADDR_STATUS, 32'h0000_0004);
      expect_read(ADDR_BYTES_OUT, 32'd0, "BYTES_OUT in core reset");
      reg_write(ADDR_STATUS, 32'h0000_0004);
      read_status(status);
      if (status[STATUS_RESET_ERROR] !== 1'b1) begin
        fail("RESET_ERROR cleared by writing ACCESS_ERROR's bit");
      end
      reg_write(ADDR_STATUS, 32'h0000_0008);
      read_status(status);
      if (status[STATUS_RESET_ERROR] !== 1'b0) begin
        fail("RESET_ERROR not cleared by writing 1");
      end
      set_enable(1'b0);
      write_row('h55, ~code_table.rows['h55] & {1'b0, {127{1'b1}}});
      expect_errors(1'b0, 1'b1, "table write in core reset");
      #(100.0);
      ports.core_rst_n = 1'b1;
      wait_cfg_cycles(4);
      read_status(status);
      if (status[STATUS_CORE_IN_RESET] !== 1'b0) begin
        fail($sformatf("CORE_IN_RESET still set four cfg_clk cycles after core reset (STATUS %08h)", status));
      end
      expect_read(ADDR_CTRL, 32'd0, "CTRL kept over core reset");
      check_rows(4, 2, 1);
      begin
        logic [127:0] readback;
        read_row(5, 'h55, readback);
        if (readback !== code_table.rows['h55]) begin
          fail("a table write in core reset changed the table");
        end
      end
      check_counters("counters after core reset");
      read_status(status);
      if (status !== 32'h0000_0001) begin
        fail($sformatf("STATUS %08h after core reset, expected 00000001", status));
      end

      // cfg reset values
      set_enable(1'b1);
      write_row('h66, 128'd0);
      wait_cfg_edge();
      #(2.2);
      cfg_reset_pulse(RESET_MINIMUM_NS);
      expect_read(ADDR_CTRL, 32'd0, "CTRL after cfg reset");
      expect_read(ADDR_TABLE_INDEX, 32'd0, "TABLE_INDEX after cfg reset");
      for (int part = 0; part < 4; part++) begin
        expect_read(ADDR_TABLE_DATA + 16'(4 * part), 32'd0, "TABLE_DATA after cfg reset");
        staging_shadow[part] = 32'd0;
      end
      staging_known = 1'b1;
      read_status(status);
      if (status !== 32'h0000_0001) begin
        fail($sformatf("STATUS %08h after cfg reset, expected 00000001", status));
      end
      set_enable(1'b1);
      for (int count = 0; count < 10; count++) begin
        send_column(random_column(), dut_table);
      end
      wait_drained(20000, "columns at the end");
      check_counters("final counters");
    endtask

    // -------------------------------------------------------------------------
    // Resets alone and together, in mid-traffic, from random states
    // -------------------------------------------------------------------------
    task test_resets();
      sce_table    code_table;
      logic [31:0] value;
      logic [31:0] status;
      bit          done;
      bit          core;
      bit          cfg;
      real         core_delay;
      real         cfg_delay;
      int          waited;
      code_table = word_table();
      start_run(code_table);

      for (int round = 0; round < 16; round++) begin
        // random traffic and port states
        case (round % 4)
          0:       set_ready(READY_OFF, 0, READY_OFF, 0);
          1:       set_ready(READY_BURSTS, 40, READY_RANDOM, 50);
          2:       set_ready(READY_ON, 100, READY_OFF, 0);
          default: set_ready(READY_RANDOM, 50, READY_BURSTS, 60);
        endcase
        set_gaps(test_random.range(0, 20), 4, test_random.range(0, 20), 4);
        keep_traffic(test_random.range(100, 1200));

        // core, cfg, both, both staggered
        core       = (round % 4 != 1);
        cfg        = (round % 4 != 0);
        core_delay = 0.0;
        cfg_delay  = 0.0;
        if (round % 4 == 3) begin
          core_delay = real'(test_random.below(30000)) / 1000.0;
          cfg_delay  = real'(test_random.below(30000)) / 1000.0;
        end

        // just after a taken beat, or anywhere
        if (round % 2 == 0) begin
          waited = 0;
          do begin
            wait_core_edge();
            waited++;
          end while (!(seen.s_str_tready === 1'b1 && ports.s_str_tvalid === 1'b1) && waited < 2000);
          #(0.002);
        end else begin
          #(real'(test_random.below(5000)) / 1000.0);
        end
        note($sformatf("reset round %0d: core %0b cfg %0b", round, core, cfg));
        reset_pulses(core, cfg, core_delay, cfg_delay, RESET_MINIMUM_NS);

        // first cycle after the reset
        if (core) begin
          send_column(random_column(), dut_table);
        end
        if (cfg) begin
          reg_access(1'b0, ADDR_CTRL, '0, value, done);
          if (!done || value !== 32'd0) begin
            fail($sformatf("CTRL read right after cfg reset: done %b value %08h, expected 0", done, value));
          end
          set_enable(1'b1);
          expect_read(ADDR_CTRL, 32'd1, "CTRL after the first write");
        end
        if (core) begin
          reg_access(1'b0, ADDR_BYTES_IN, '0, value, done);
          if (!done) begin
            fail("counter read right after core reset did not complete");
          end else if (value > 32'(total_bytes_in)) begin
            fail($sformatf("BYTES_IN %08h right after core reset, more than the %0d bytes sent", value,
                           total_bytes_in));
          end
          read_status(status);
          if (status[STATUS_CORE_IN_RESET] !== 1'b0) begin
            fail($sformatf("CORE_IN_RESET still set after core reset (STATUS %08h)", status));
          end
          if (status[STATUS_ACCESS_ERROR] !== 1'b0 || (status[STATUS_RESET_ERROR] && value !== 32'd0)) begin
            fail($sformatf("STATUS %08h after a counter read of %08h right after core reset", status, value));
          end
          clear_status_errors();
        end
        if (!cfg) begin
          expect_read(ADDR_CTRL, 32'd1, "CTRL kept over core reset");
        end
        read_status(status);
        if (status[STATUS_LEN_ERROR] !== 1'b0 || status[STATUS_CORE_IN_RESET] !== 1'b0) begin
          fail($sformatf("STATUS %08h after reset round %0d", status, round));
        end

        set_ready(READY_RANDOM, 70, READY_RANDOM, 70);
        keep_traffic(test_random.range(50, 300));
        set_ready(READY_ON, 100, READY_ON, 100);
        wait_drained(30000, $sformatf("reset round %0d", round));
        check_counters($sformatf("reset round %0d", round));
      end

      release_counts();
      for (int count = 0; count < 5; count++) begin
        send_column(random_column(), dut_table);
      end
      wait_drained(20000, "columns after the release counts");
      check_counters("release counts");
    endtask

    // -------------------------------------------------------------------------
    // Edges from each reset's release until the ports take transfers
    // -------------------------------------------------------------------------
    // 0.2 ns after a core_clk rise and 0.2 to 1.1 ns after a cfg_clk rise, so the
    // second core_clk edge after the release lies well before the next cfg_clk rise
    task release_point();
      wait_cfg_edge();
      wait_core_edge();
      #(0.2);
    endtask

    // A value seen at an edge is the one that the edge before it set
    task count_ready_edges(input string what);
      int str_edge;
      int len_edge;
      str_edge = -1;
      len_edge = -1;
      for (int edge_index = 1; edge_index <= CORE_READY_EDGES + 6; edge_index++) begin
        wait_core_edge();
        if (str_edge < 0 && seen.s_str_tready === 1'b1) begin
          str_edge = edge_index - 1;
        end
        if (len_edge < 0 && seen.s_len_ready === 1'b1) begin
          len_edge = edge_index - 1;
        end
        if ((str_edge >= 0 && seen.s_str_tready !== 1'b1) || (len_edge >= 0 && seen.s_len_ready !== 1'b1)) begin
          fail($sformatf("%s: a west ready fell again %0d core_clk edges after the release", what, edge_index));
        end
      end
      if (str_edge != CORE_READY_EDGES || len_edge != CORE_READY_EDGES) begin
        fail($sformatf("%s: s_str_tready high after core_clk edge %0d and s_len_ready after edge %0d of the release, expected %0d",
                       what, str_edge, len_edge, CORE_READY_EDGES));
      end
    endtask

    // Request first sampled at the given cfg_clk edge after the release
    task read_at_edge(input int edge_number, input logic [15:0] address, output logic [31:0] value);
      int waited;
      repeat (edge_number - 1) begin
        wait_cfg_edge();
      end
      ports.reg_we   <= 1'b0;
      ports.reg_addr <= address;
      ports.reg_req  <= 1'b1;
      requests++;
      reg_accesses++;
      waited = 0;
      do begin
        wait_cfg_edge();
        waited++;
      end while (seen_ack !== 1'b1 && waited < REG_TIMEOUT);
      value         = seen_rdata;
      ports.reg_req <= 1'b0;
      do begin
        wait_cfg_edge();
        waited++;
      end while (seen_ack !== 1'b0 && waited < REG_TIMEOUT);
      if (waited >= REG_TIMEOUT) begin
        fail($sformatf("read of %04h at cfg_clk edge %0d after a release did not complete", address, edge_number));
      end
      host_free = cfg_cycle;
    endtask

    // Request raised in reset and held across the release; edges -1 leaves the count unchecked
    task ack_after_release(input string what, input int edges, output logic [31:0] value);
      int edge_index;
      edge_index = 0;
      do begin
        wait_cfg_edge();
        edge_index++;
      end while (seen_ack !== 1'b1 && edge_index < REG_TIMEOUT);
      if (edges >= 0 && edge_index - 1 != edges) begin
        fail($sformatf("%s: reg_ack high after cfg_clk edge %0d of the release, expected %0d", what, edge_index - 1, edges));
      end
      value         = seen_rdata;
      ports.reg_req <= 1'b0;
      while (seen_ack !== 1'b0 && edge_index < 2 * REG_TIMEOUT) begin
        wait_cfg_edge();
        edge_index++;
      end
      host_free = cfg_cycle;
    endtask

    task hold_request(input logic [15:0] address);
      wait_cfg_edge();
      ports.reg_we   <= 1'b0;
      ports.reg_addr <= address;
      ports.reg_req  <= 1'b1;
      requests++;
      reg_accesses++;
    endtask

    task release_counts();
      logic [31:0] value;
      logic [31:0] status;
      int          edge_number;
      int          lows;
      bit          watching;

      // core reset alone, with STATUS and a counter read one edge either side of the core's release
      for (int probe = 0; probe < 4; probe++) begin
        edge_number = CORE_SEEN_EDGES - 1 + probe % 2;
        core_reset_begin();
        #(RESET_MINIMUM_NS);
        release_point();
        ports.core_rst_n = 1'b1;
        fork
          count_ready_edges("core reset alone");
          read_at_edge(edge_number, (probe < 2) ? ADDR_STATUS : ADDR_BYTES_IN, value);
        join
        if (probe < 2) begin
          if (value[STATUS_CORE_IN_RESET] !== (edge_number < CORE_SEEN_EDGES)) begin
            fail($sformatf("core reset alone: STATUS %08h for a request first sampled at cfg_clk edge %0d", value,
                           edge_number));
          end
        end else begin
          read_status(status);
          if (status[STATUS_RESET_ERROR] !== (edge_number < CORE_SEEN_EDGES)) begin
            fail($sformatf("core reset alone: STATUS %08h after a counter read first sampled at cfg_clk edge %0d", status,
                           edge_number));
          end
          clear_status_errors();
        end
      end

      // cfg reset alone, with the streams watched throughout
      lows     = 0;
      watching = 1'b1;
      cfg_reset_begin();
      hold_request(ADDR_STATUS);
      fork
        begin
          #(RESET_MINIMUM_NS);
          release_point();
          ports.cfg_rst_n = 1'b1;
          ack_after_release("cfg reset alone", CFG_ACK_EDGES, value);
          watching = 1'b0;
        end
        while (watching) begin
          wait_core_edge();
          lows += (seen.s_str_tready !== 1'b1 || seen.s_len_ready !== 1'b1) ? 1 : 0;
        end
      join
      if (lows > 0 || value[STATUS_CORE_IN_RESET] !== 1'b0) begin
        fail($sformatf("cfg reset alone: west ready low in %0d core cycles, first STATUS %08h", lows, value));
      end

      // both together, with a STATUS read and then a counter read held across the release
      for (int probe = 0; probe < 2; probe++) begin
        core_reset_begin();
        cfg_reset_begin();
        hold_request((probe == 0) ? ADDR_STATUS : ADDR_BYTES_IN);
        #(RESET_MINIMUM_NS);
        release_point();
        ports.core_rst_n = 1'b1;
        ports.cfg_rst_n  = 1'b1;
        fork
          count_ready_edges("both resets");
          ack_after_release("both resets", (probe == 0) ? CFG_ACK_EDGES : -1, value);
        join
        read_status(status);
        if ((probe == 0 && value[STATUS_CORE_IN_RESET] !== 1'b0) || status[STATUS_RESET_ERROR] !== 1'b0) begin
          fail($sformatf("both resets: first read %08h, then STATUS %08h", value, status));
        end
        clear_status_errors();
      end
      late_release_counts();
      set_enable(1'b1);
      note($sformatf("release counts: core_clk %0d to the west readies, cfg_clk %0d to reg_ack, cfg_clk %0d to CORE_IN_RESET 0",
                     CORE_READY_EDGES, CFG_ACK_EDGES, CORE_SEEN_EDGES));
    endtask

    // -------------------------------------------------------------------------
    // Core releases across the cfg_clk period
    // -------------------------------------------------------------------------
    // Each release comes 0.2 ns after a core_clk rise and at a chosen time after
    // a cfg_clk rise. The CORE_IN_RESET count is 2 while the second core_clk edge
    // after the release comes before the next cfg_clk rise, and 3 when it comes
    // later. The core_clk rises move against the cfg_clk rises by 2 ps per
    // cfg_clk cycle, so every chosen time comes round within 420 cfg_clk cycles.
    task late_release_point(input real phase_ns, output real placed_ns);
      real offset;
      int  waited;
      waited = 0;
      do begin
        wait_core_edge();
        waited++;
        offset = core_rise_ns + 0.2 - cfg_rise_ns;
      end while ((offset < phase_ns - 0.05 || offset > phase_ns + 0.05) && waited < 4000);
      if (waited >= 4000) begin
        fail($sformatf("no core_clk rise %0.3f ns after a cfg_clk rise in %0d cycles", phase_ns - 0.2, waited));
      end
      #(0.2);
      placed_ns = $realtime - cfg_rise_ns;
    endtask

    // Second core_clk edge after the release against the next cfg_clk rise,
    // which the chosen times keep at least 0.3 ns apart
    function int seen_edges(input real placed_ns);
      real margin;
      margin = CFG_PERIOD_NS - (placed_ns - 0.2 + 2.0 * core_period_ns);
      if (margin < 0.3 && margin > -0.3) begin
        fail($sformatf("release %0.3f ns after a cfg_clk rise is %0.3f ns from the count's boundary", placed_ns,
                       margin));
      end
      return (margin > 0.0) ? CORE_SEEN_EDGES : CORE_SEEN_LATE;
    endfunction

    // Table command first sampled at the given cfg_clk edge after the release
    task command_at_edge(input int edge_number, input logic [31:0] command);
      int waited;
      repeat (edge_number - 1) begin
        wait_cfg_edge();
      end
      ports.reg_we    <= 1'b1;
      ports.reg_addr  <= ADDR_TABLE_CMD;
      ports.reg_wdata <= command;
      ports.reg_req   <= 1'b1;
      requests++;
      reg_accesses++;
      waited = 0;
      do begin
        wait_cfg_edge();
        waited++;
      end while (seen_ack !== 1'b1 && waited < REG_TIMEOUT);
      ports.reg_req <= 1'b0;
      do begin
        wait_cfg_edge();
        waited++;
      end while (seen_ack !== 1'b0 && waited < REG_TIMEOUT);
      if (waited >= REG_TIMEOUT) begin
        fail($sformatf("table command at cfg_clk edge %0d after a release did not complete", edge_number));
      end
      host_free = cfg_cycle;
    endtask

    // At each release time, a STATUS read and a row read one edge either side
    // of the count. The row read changes the staging registers only if served.
    task late_release_counts();
      real          phase_ns [6] = '{0.3, 1.05, 2.0, 3.0, 4.2, 4.9};
      real          placed;
      logic [31:0]  value;
      logic [31:0]  status;
      logic [127:0] row;
      logic [127:0] expected;
      int           index;
      int           edges;
      int           edge_number;
      set_enable(1'b0);
      wait_idle("late releases");
      for (int phase = 0; phase < 6; phase++) begin
        index = test_random.below(ROWS);
        for (int probe = 0; probe < 4; probe++) begin
          if (probe >= 2) begin
            write_staging(~dut_table.rows[index]);
            reg_write(ADDR_TABLE_INDEX, {21'd0, 3'(phase), 8'(index)});
          end
          core_reset_begin();
          #(RESET_MINIMUM_NS);
          late_release_point(phase_ns[phase], placed);
          ports.core_rst_n = 1'b1;
          edges       = seen_edges(placed);
          edge_number = edges - 1 + probe % 2;
          fork
            count_ready_edges($sformatf("release %0.3f ns after a cfg_clk rise", placed));
            if (probe < 2) begin
              read_at_edge(edge_number, ADDR_STATUS, value);
            end else begin
              command_at_edge(edge_number, COMMAND_READ);
            end
          join
          if (probe < 2) begin
            if (value[STATUS_CORE_IN_RESET] !== (edge_number < edges)) begin
              fail($sformatf("release %0.3f ns after a cfg_clk rise: STATUS %08h for a request first sampled at cfg_clk edge %0d, count %0d",
                             placed, value, edge_number, edges));
            end
          end else begin
            read_status(status);
            expected = (edge_number < edges) ? ~dut_table.rows[index] : dut_table.rows[index];
            for (int part = 0; part < 4; part++) begin
              reg_read(ADDR_TABLE_DATA + 16'(4 * part), value);
              row[32 * part +: 32] = value;
              staging_shadow[part] = value;
            end
            if (status[STATUS_RESET_ERROR] !== (edge_number < edges) || status[STATUS_ACCESS_ERROR] !== 1'b0 ||
                row !== expected) begin
              fail($sformatf("release %0.3f ns after a cfg_clk rise: row read first sampled at cfg_clk edge %0d, count %0d, STATUS %08h, staging %032h, expected %032h",
                             placed, edge_number, edges, status, row, expected));
            end
            clear_status_errors();
          end
        end
        note($sformatf("late release %0.3f ns after a cfg_clk rise, core_clk %0.3f ns: CORE_IN_RESET 0 and a core access served from cfg_clk edge %0d",
                       placed, core_period_ns, edges));
      end
    endtask

    // -------------------------------------------------------------------------
    // Resets in each cycle of a cfg_clk to core_clk handshake
    // -------------------------------------------------------------------------
    // Core access with a core reset after a delay
    task access_with_core_reset(input int command, input int delay, input int index,
                                input logic [127:0] new_row);
      logic [127:0] old_row;
      logic [127:0] readback;
      logic [31:0]  value;
      logic [31:0]  status;
      bit           done;
      int           replica;
      int           raised;
      old_row = dut_table.rows[index];
      if (command == 0) begin
        write_staging(new_row);
      end else begin
        write_staging(~old_row & {1'b0, {127{1'b1}}});
      end
      replica = delay % 8;
      reg_write(ADDR_TABLE_INDEX, {21'd0, 3'(replica), 8'(index)});
      raised = requests;
      fork
        begin
          case (command)
            0:       reg_access(1'b1, ADDR_TABLE_CMD, COMMAND_WRITE, value, done);
            1:       reg_access(1'b1, ADDR_TABLE_CMD, COMMAND_READ, value, done);
            default: reg_access(1'b0, ADDR_STRINGS, '0, value, done);
          endcase
        end
        begin
          wait_request(raised);
          repeat (delay) begin
            wait_core_edge();
          end
          #(0.1);
          core_reset_pulse(RESET_MINIMUM_NS);
        end
      join
      if (!done) begin
        fail($sformatf("access %0d with a core reset after %0d cycles did not complete", command, delay));
        return;
      end
      wait_core_running("handshake with core reset");
      read_status(status);
      clear_status_errors();
      if (status[STATUS_RESET_ERROR]) begin
        ended_by_reset[command]++;
      end else begin
        ended_normally[command]++;
      end

      case (command)
        0: begin
          for (int offset = 0; offset < 2; offset++) begin
            read_row((replica + 3 * offset) % 8, index, readback);
            if (readback !== old_row && readback !== new_row) begin
              fail($sformatf("row write met core reset after %0d cycles: row %0d reads %032h", delay, index, readback));
            end
            if (!status[STATUS_RESET_ERROR] && readback !== new_row) begin
              fail($sformatf("row write completed without RESET_ERROR after %0d cycles but row %0d is old", delay,
                             index));
            end
          end
          dut_table.set_row(index, readback);
        end
        1: begin
          for (int part = 0; part < 4; part++) begin
            reg_read(ADDR_TABLE_DATA + 16'(4 * part), value);
            readback[32 * part +: 32] = value;
          end
          if (readback !== old_row && readback !== (~old_row & {1'b0, {127{1'b1}}})) begin
            fail($sformatf("row read met core reset after %0d cycles: staging %032h", delay, readback));
          end
          if (!status[STATUS_RESET_ERROR] && readback !== old_row) begin
            fail($sformatf("row read completed without RESET_ERROR after %0d cycles, staging %032h", delay, readback));
          end
          for (int part = 0; part < 4; part++) begin
            staging_shadow[part] = readback[32 * part +: 32];
          end
        end
        default: begin
          if (value !== 32'd0) begin
            fail($sformatf("STRINGS read met core reset after %0d cycles: %08h", delay, value));
          end
        end
      endcase
    endtask

    // Outcomes of row write, row read, counter read
    int ended_by_reset [3] = '{0, 0, 0};
    int ended_normally [3] = '{0, 0, 0};

    // Row write with a cfg reset after a delay
    task write_with_cfg_reset(input real delay_ns, input int index, input logic [127:0] new_row);
      logic [127:0] old_row;
      logic [127:0] readback;
      logic [127:0] first;
      logic [31:0]  value;
      bit           done;
      int           raised;
      old_row = dut_table.rows[index];
      write_staging(new_row);
      reg_write(ADDR_TABLE_INDEX, 32'(index));
      raised = requests;
      fork
        reg_access(1'b1, ADDR_TABLE_CMD, COMMAND_WRITE, value, done);
        begin
          wait_request(raised);
          #(delay_ns);
          cfg_reset_pulse(RESET_MINIMUM_NS);
        end
      join

      // first cycle after the reset
      reg_access(1'b0, ADDR_STATUS, '0, value, done);
      if (!done) begin
        fail("STATUS read right after cfg reset did not complete");
      end
      for (int replica = 0; replica < 8; replica += 3) begin
        read_row(replica, index, readback);
        if (replica == 0) begin
          first = readback;
        end
        if ((readback !== old_row && readback !== new_row) || readback !== first) begin
          fail($sformatf("row write met cfg reset after %0.3f ns: row %0d replica %0d reads %032h", delay_ns, index,
                         replica, readback));
        end
      end
      dut_table.set_row(index, first);
    endtask

    task test_handshake_resets();
      sce_table     code_table;
      logic [127:0] row;
      real          core_delay;
      real          cfg_delay;
      logic [31:0]  value;
      bit           done;
      int           raised;
      int           waited;
      code_table = word_table();
      start_run(code_table);
      set_ready(READY_ON, 100, READY_ON, 100);
      for (int count = 0; count < 10; count++) begin
        send_column(random_column(), dut_table);
      end
      wait_drained(20000, "columns before the handshake resets");
      set_enable(1'b0);
      wait_idle("handshake resets");

      // core reset in each core cycle
      for (int delay = 0; delay < 60; delay++) begin
        for (int command = 0; command < 3; command++) begin
          row = {test_random.next(), test_random.next(), test_random.next(), test_random.next()} &
                {1'b0, {127{1'b1}}};
          access_with_core_reset(command, delay, test_random.below(ROWS), row);
        end
      end
      for (int command = 0; command < 3; command++) begin
        note($sformatf("access kind %0d: %0d ended by the core reset, %0d completed before it", command,
                       ended_by_reset[command], ended_normally[command]));
        if (ended_by_reset[command] == 0 || ended_normally[command] == 0) begin
          fail("the core reset sweep does not span the whole handshake");
        end
      end

      // cfg reset in each half cfg cycle
      for (int step = 0; step < 24; step++) begin
        row = {test_random.next(), test_random.next(), test_random.next(), test_random.next()} &
              {1'b0, {127{1'b1}}};
        write_with_cfg_reset(real'(step) * CFG_PERIOD_NS / 2.0 + 0.7, test_random.below(ROWS), row);
      end

      // both resets during an access
      for (int round = 0; round < 10; round++) begin
        core_delay = real'(test_random.below(40000)) / 1000.0;
        cfg_delay  = real'(test_random.below(40000)) / 1000.0;
        write_staging(dut_table.rows[round]);
        reg_write(ADDR_TABLE_INDEX, 32'(round));
        raised = requests;
        fork
          reg_access(1'b1, ADDR_TABLE_CMD, COMMAND_WRITE, value, done);
          begin
            wait_request(raised);
            reset_pulses(1'b1, 1'b1, core_delay, cfg_delay, RESET_MINIMUM_NS);
          end
        join
        reg_access(1'b0, ADDR_STATUS, '0, value, done);
        wait_core_running("both resets");
        clear_status_errors();
      end

      // request held across cfg reset
      wait_cfg_edge();
      cfg_reset_begin();
      wait_cfg_edge();
      ports.reg_we   <= 1'b0;
      ports.reg_addr <= ADDR_ID;
      ports.reg_req  <= 1'b1;
      #(RESET_MINIMUM_NS);
      ports.cfg_rst_n = 1'b1;
      waited = 0;
      while (seen_ack !== 1'b1 && waited < 100) begin
        wait_cfg_edge();
        waited++;
      end
      if (seen_ack !== 1'b1 || seen_rdata !== ID_VALUE) begin
        fail($sformatf("request held across cfg reset: reg_ack %b reg_rdata %08h", seen_ack, seen_rdata));
      end
      ports.reg_req <= 1'b0;
      while (seen_ack !== 1'b0 && waited < 200) begin
        wait_cfg_edge();
        waited++;
      end
      host_free = -1;

      // port and core afterwards
      check_rows(0, 8, 2);
      set_enable(1'b1);
      set_ready(READY_RANDOM, 70, READY_RANDOM, 70);
      for (int count = 0; count < 20; count++) begin
        send_column(random_column(), dut_table);
      end
      wait_drained(20000, "columns after the handshake resets");
      check_counters("handshake resets");
    endtask

    // -------------------------------------------------------------------------
    // Replay of tests/cases, checked against this bench's encoder too
    // -------------------------------------------------------------------------
    localparam int CASE_DEPTH = 32768;

    logic [127:0] case_rows    [ROWS];
    logic [72:0]  case_beats   [CASE_DEPTH];
    logic [31:0]  case_lengths [CASE_DEPTH];
    logic [144:0] case_lines   [CASE_DEPTH];
    logic [31:0]  case_words   [CASE_DEPTH];
    logic [31:0]  case_counts  [8];

    // Case input through this bench's encoder
    task cross_check_case(input string name, sce_table code_table, input int beats, input int lengths,
                          input int lines, input int words);
      sce_column   column;
      line_t       expected [$];
      int          windows  [$];
      logic [31:0] results  [$];
      int          beat;
      int          length;
      beat_t       word;
      beat   = 0;
      length = 0;
      while (beat < beats && length < lengths) begin
        column = new();
        do begin
          word = beat_t'(case_beats[beat]);
          for (int lane = 0; lane < BEAT_BYTES; lane++) begin
            if (word.keep[lane]) begin
              column.payload.push_back(word.data[8 * lane +: 8]);
            end
          end
          beat++;
        end while (!word.last && beat < beats);
        do begin
          column.lengths.push_back(int'(case_lengths[length][30:0]));
          length++;
        end while (!case_lengths[length - 1][31] && length < lengths);
        column.encode(code_table);
        column.expected_lines(expected, windows);
        column.expected_lengths(results);
      end
      if (expected.size() != lines || results.size() != words) begin
        fail($sformatf("case %s: this bench expects %0d lines and %0d lengths, the case file %0d and %0d", name,
                       expected.size(), results.size(), lines, words));
        return;
      end
      foreach (expected[index]) begin
        if (expected[index] !== line_t'(case_lines[index])) begin
          fail($sformatf("case %s: line %0d of the case file differs from this bench's encoder", name, index));
          return;
        end
      end
      foreach (results[index]) begin
        if (results[index] !== case_words[index]) begin
          fail($sformatf("case %s: length %0d of the case file differs from this bench's encoder", name, index));
          return;
        end
      end
    endtask

    task run_case(input string name, input int slot);
      sce_table    code_table;
      string       folder;
      int          counts [8];
      logic [31:0] earlier [4];
      logic [31:0] later  [4];
      folder = {"tests/cases/", name, "/"};
      $readmemh({folder, "table.hex"}, case_rows);
      $readmemh({folder, "s_str.hex"}, case_beats);
      $readmemh({folder, "s_len.hex"}, case_lengths);
      $readmemh({folder, "m_code.hex"}, case_lines);
      $readmemh({folder, "m_len.hex"}, case_words);
      $readmemh({folder, "counts.hex"}, case_counts);
      foreach (counts[index]) begin
        counts[index] = int'(case_counts[index]);
      end
      if (counts[0] > CASE_DEPTH || counts[1] > CASE_DEPTH || counts[2] > CASE_DEPTH || counts[3] > CASE_DEPTH) begin
        fail($sformatf("case %s is larger than the bench's arrays", name));
        return;
      end
      code_table = new();
      foreach (case_rows[index]) begin
        code_table.set_row(index, case_rows[index]);
      end
      cross_check_case(name, code_table, counts[0], counts[1], counts[2], counts[3]);

      // table, then the stream
      set_enable(1'b0);
      wait_idle({"case ", name});
      load_table(code_table);
      reg_read(ADDR_COLUMNS, earlier[0]);
      reg_read(ADDR_STRINGS, earlier[1]);
      reg_read(ADDR_BYTES_IN, earlier[2]);
      reg_read(ADDR_BYTES_OUT, earlier[3]);
      if (name == "workload") begin
        set_ready(READY_ON, 100, READY_ON, 100);
        set_gaps(0, 1, 0, 1);
      end else begin
        set_ready((slot % 2 == 1) ? READY_BURSTS : READY_RANDOM, 60, (slot % 3 != 0) ? READY_RANDOM : READY_BURSTS, 60);
        set_gaps(10, 5, 10, 5);
      end
      for (int index = 0; index < counts[0]; index++) begin
        str_item_t item;
        item.beat   = beat_t'(case_beats[index]);
        item.gap    = 0;
        item.serial = next_serial;
        next_serial++;
        str_queue.push_back(item);
      end
      for (int index = 0; index < counts[1]; index++) begin
        len_item_t item;
        item.word   = case_lengths[index];
        item.gap    = 0;
        item.serial = next_len_serial;
        next_len_serial++;
        len_queue.push_back(item);
      end
      for (int index = 0; index < counts[2]; index++) begin
        code_item_t item;
        item.line    = line_t'(case_lines[index]);
        item.column  = slot;
        item.index   = index;
        item.measure = 1'b0;
        code_expect.push_back(item);
      end
      for (int index = 0; index < counts[3]; index++) begin
        len_expect_t item;
        item.word   = case_words[index];
        item.column = slot;
        item.index  = index;
        len_expect.push_back(item);
      end
      set_enable(1'b1);
      wait_drained(60000, {"case ", name});

      reg_read(ADDR_COLUMNS, later[0]);
      reg_read(ADDR_STRINGS, later[1]);
      reg_read(ADDR_BYTES_IN, later[2]);
      reg_read(ADDR_BYTES_OUT, later[3]);
      for (int index = 0; index < 4; index++) begin
        if (later[index] - earlier[index] !== 32'(counts[4 + index])) begin
          fail($sformatf("case %s: counter %0d advanced by %0d, expected %0d", name, index,
                         later[index] - earlier[index], counts[4 + index]));
        end
      end
      note($sformatf("case %s: %0d beats, %0d lines, %0d lengths", name, counts[0], counts[2], counts[3]));
    endtask

    task test_cases();
      int    file;
      string text;
      string name;
      int    slot;
      int    found;
      start_run(word_table());
      file = $fopen("tests/cases/cases.txt", "r");
      if (file == 0) begin
        fail("tests/cases/cases.txt cannot be read");
        return;
      end
      slot = 0;
      while (!$feof(file)) begin
        text = "";
        found = $fgets(text, file);
        if (found == 0 || text.len() < 2 || text[0] == "#") begin
          continue;
        end
        found = $sscanf(text, "%s", name);
        if (found != 1) begin
          continue;
        end
        run_case(name, slot);
        slot++;
      end
      $fclose(file);
      if (slot == 0) begin
        fail("no case found in tests/cases/cases.txt");
      end
    endtask

    // -------------------------------------------------------------------------
    // Length error at a column end, with nothing sent after the column
    // -------------------------------------------------------------------------
    task test_len_error_full_beat();
      start_run(word_table());
      full_beat_errors();
    endtask

    // Every case is a column whose lengths do not add up to its bytes, behind
    // a good column. The first five end on a full beat, with the lengths adding
    // up to the bytes before one more last-marked length.
    task full_beat_errors();
      sce_column   column;
      byte_queue_t text;
      string       kinds [] = '{"two beats, lengths 16 and 5", "three beats, lengths to 24 and 3",
                                "one beat, lengths 8 and 1", "two beats, last length late",
                                "two beats, tlast beat late", "partial last beat, long sum",
                                "two beats, short sum"};
      int          str_gap;
      int          len_gap;
      set_ready(READY_ON, 100, READY_ON, 100);
      set_gaps(0, 1, 0, 1);

      foreach (kinds[kind]) begin
        column  = new();
        str_gap = (kind == 4) ? 40 : 0;
        len_gap = (kind == 3) ? 40 : 0;
        case (kind)
          0: begin
            text.delete();
            repeat (16) begin
              text.push_back(8'h01);
            end
            column.add_string(text);
            column.lengths.push_back(5);
          end
          1: begin
            text = word_text(test_random, 10);
            column.add_string(text);
            text = word_text(test_random, 14);
            column.add_string(text);
            column.lengths.push_back(3);
          end
          2: begin
            text = word_text(test_random, 8);
            column.add_string(text);
            column.lengths.push_back(1);
          end
          5: begin
            text = word_text(test_random, 20);
            column.add_string(text);
            column.lengths.push_back(3);
          end
          6: begin
            text = word_text(test_random, 16);
            column.add_string(text);
            column.lengths[0] = 9;
            column.lengths.push_back(4);
          end
          default: begin
            text = word_text(test_random, 16);
            column.add_string(text);
            column.lengths.push_back(5);
          end
        endcase

        send_column(random_column(), dut_table);
        error_at_column_end(column, kinds[kind], str_gap, len_gap);
      end
    endtask

    // The column in error, from its end to the core reset that clears the error
    task error_at_column_end(sce_column column, input string what, input int str_gap, input int len_gap);
      logic [31:0] status;
      int          beat_serial;
      int          length_serial;
      int          end_edge;
      int          low_edge;
      int          str_before;
      int          len_before;
      int          code_before;
      int          mlen_before;
      int          waited;
      ignore_extra = 1'b1;
      send_unchecked(column, str_gap, len_gap);
      beat_serial   = next_serial - 1;
      length_serial = next_len_serial - 1;

      // column end: the later of the tlast beat and the last-marked length
      waited = 0;
      while (!(accept_cycle.exists(beat_serial) && len_accept_cycle.exists(length_serial)) && waited < 4000) begin
        wait_core_edge();
        waited++;
      end
      if (waited >= 4000) begin
        fail($sformatf("%s: the column's tlast beat or last length was not taken", what));
        end_edge = core_cycle - 1;
      end else begin
        end_edge = accept_cycle[beat_serial];
        if (len_accept_cycle[length_serial] > end_edge) begin
          end_edge = len_accept_cycle[length_serial];
        end
      end

      // both west readies low, as seen at the edge after the one that lowered them
      low_edge = -1;
      while (low_edge < 0 && core_cycle <= end_edge + LEN_ERROR_CYCLES + 400) begin
        wait_core_edge();
        if (seen.s_str_tready === 1'b0 && seen.s_len_ready === 1'b0) begin
          low_edge = core_cycle - 2;
        end
      end
      while (core_cycle <= end_edge + LEN_ERROR_CYCLES + 1) begin
        wait_core_edge();
      end
      wait_cfg_cycles(4);
      read_status(status);
      if (low_edge < 0 || low_edge - end_edge > LEN_ERROR_CYCLES || status[STATUS_LEN_ERROR] !== 1'b1) begin
        fail($sformatf("%s: column end at core edge %0d, west readies %s, STATUS %08h; expected both low and LEN_ERROR within %0d cycles",
                       what, end_edge, (low_edge < 0) ? "still high 400 cycles later" :
                                        $sformatf("low after %0d cycles", low_edge - end_edge),
                       status, LEN_ERROR_CYCLES));
      end else begin
        note($sformatf("%s: west readies low %0d cycles after the column end, STATUS %08h", what,
                       low_edge - end_edge, status));
      end
      wait_outputs(20000, {what, ": column before the one in error"});
      code_before = code_transfers;
      mlen_before = mlen_transfers;

      // nothing taken afterwards, with a further column offered
      str_before = str_transfers;
      len_before = len_transfers;
      send_unchecked(word_column(test_random.range(2, 6), 4, 30, 0));
      wait_cycles(600);
      if (str_transfers != str_before || len_transfers != len_before) begin
        fail($sformatf("%s: %0d beats and %0d lengths taken after the column in error", what,
                       str_transfers - str_before, len_transfers - len_before));
      end
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      read_status(status);
      if (status[STATUS_LEN_ERROR] !== 1'b1) begin
        fail($sformatf("%s: LEN_ERROR not held (STATUS %08h)", what, status));
      end
      note($sformatf("%s: %0d m_code beats and %0d m_len words after the good column, which are not specified", what,
                     code_transfers - code_before, mlen_transfers - mlen_before));

      // core reset clears it
      wait_core_edge();
      #(0.2);
      core_reset_pulse(RESET_MINIMUM_NS);
      ignore_extra = 1'b0;
      wait_core_running(what);
      read_status(status);
      if (status[STATUS_LEN_ERROR] !== 1'b0) begin
        fail($sformatf("%s: LEN_ERROR still set after core reset (STATUS %08h)", what, status));
      end
      for (int count = 0; count < 2; count++) begin
        send_column(random_column(), dut_table);
      end
      wait_drained(20000, {what, ": columns after core reset"});
      check_counters(what);
    endtask

    // -------------------------------------------------------------------------
    // Long m_len stall with long strings
    // -------------------------------------------------------------------------
    task test_long_length_stall();
      start_run(word_table());
      long_string_stalls();
    endtask

    // One-string columns back to back, with m_len held from the start. Window
    // issue may stop only once the overflow store is full behind the staging
    // queue, whatever the string length.
    task long_string_stalls();
      int          sizes [] = '{100, 32, 60, 200, 8};
      int          made;
      int          held;
      int          str_before;
      int          len_before;
      logic [31:0] value;
      set_gaps(0, 1, 0, 1);

      foreach (sizes[index]) begin
        set_ready(READY_ON, 100, READY_OFF, 0);
        made = total_strings;
        for (int count = 0; count < OVERFLOW_ENTRIES + 80; count++) begin
          send_column(word_column(1, sizes[index], sizes[index], 0), dut_table);
        end
        wait_input_stopped(300);

        // both west ports stopped, with input still offered
        str_before = str_transfers;
        len_before = len_transfers;
        wait_cycles(300);
        reg_read(ADDR_STRINGS, value);
        held = int'(value) - made;
        note($sformatf("%0d-byte strings: %0d compressed lengths held behind m_len when the west ports stopped", sizes[index],
                       held));
        if (str_queue.size() == 0 || str_transfers != str_before || len_transfers != len_before) begin
          fail($sformatf("%0d-byte strings: the west ports did not stop with input offered (%0d beats queued)",
                         sizes[index], str_queue.size()));
        end
        if (held < OVERFLOW_ENTRIES + STAGING_ENTRIES) begin
          fail($sformatf("%0d-byte strings: west ports stopped with %0d lengths held behind m_len, below %0d + %0d",
                         sizes[index], held, OVERFLOW_ENTRIES, STAGING_ENTRIES));
        end

        // every length and code after the release
        len_ready_mode = READY_ON;
        wait_drained(60000, $sformatf("%0d-byte strings after the m_len stall", sizes[index]));
      end
      check_counters("long length stall");
    endtask

    // -------------------------------------------------------------------------
    // Long m_len stall with zero-length strings
    // -------------------------------------------------------------------------
    typedef int size_list_t [$];

    task test_zero_length_stall();
      start_run(word_table());
      zero_length_stalls();
    endtask

    function sce_column shaped_column(size_list_t sizes);
      sce_column column;
      column = new();
      foreach (sizes[index]) begin
        column.add_string(word_text(test_random, sizes[index]));
      end
      return column;
    endfunction

    function string shape_text(size_list_t sizes);
      string text;
      text = "";
      foreach (sizes[index]) begin
        text = {text, (index == 0) ? "" : ",", $sformatf("%0d", sizes[index])};
      end
      return text;
    endfunction

    // Columns of one shape back to back, with m_len held from the start. The
    // lengths of zero-length strings wait in string control for the next
    // string's length, and the overflow store and the registers in front of
    // m_len must still fill before the west ports stop.
    task zero_length_stalls();
      size_list_t  shapes [$];
      size_list_t  sizes;
      string       shape;
      int          columns;
      int          made;
      int          held;
      int          idle;
      int          str_before;
      int          len_before;
      logic [31:0] value;
      set_gaps(0, 1, 0, 1);

      // fixed shapes, then random ones with an empty string anywhere
      shapes.push_back({0, 41, 7});
      shapes.push_back({41, 0, 41, 3});
      shapes.push_back({33, 0, 0, 0, 5});
      shapes.push_back({100, 0, 0, 0, 5});
      repeat (4) begin
        sizes.delete();
        repeat (test_random.range(2, 6)) begin
          sizes.push_back(test_random.chance(40) ? 0 : test_random.range(1, 64));
        end
        sizes[test_random.below(sizes.size())] = 0;
        shapes.push_back(sizes);
      end

      foreach (shapes[index]) begin
        shape = shape_text(shapes[index]);
        set_ready(READY_ON, 100, READY_OFF, 0);
        made    = total_strings;
        columns = 2 * OVERFLOW_ENTRIES / shapes[index].size() + 1;
        repeat (columns) begin
          send_column(shaped_column(shapes[index]), dut_table);
        end

        // both west ports stopped, with input still offered
        idle = 0;
        while (idle < 300) begin
          str_before = str_transfers;
          len_before = len_transfers;
          wait_core_edge();
          idle = (str_transfers == str_before && len_transfers == len_before) ? idle + 1 : 0;
        end
        reg_read(ADDR_STRINGS, value);
        held = int'(value) - made;
        note($sformatf("columns of %s bytes: %0d compressed lengths made behind m_len when the west ports stopped",
                       shape, held));
        if (ports.s_str_tvalid !== 1'b1 || ports.s_len_valid !== 1'b1) begin
          fail($sformatf("columns of %s bytes: the west ports did not stop with input offered (%0d beats and %0d lengths queued)",
                         shape, str_queue.size(), len_queue.size()));
        end
        if (held < OVERFLOW_ENTRIES + LENGTH_REGISTERS) begin
          fail($sformatf("columns of %s bytes: west ports stopped with %0d compressed lengths made behind m_len, below %0d + %0d",
                         shape, held, OVERFLOW_ENTRIES, LENGTH_REGISTERS));
        end

        // every length and code after the release
        len_ready_mode = READY_ON;
        wait_drained(60000, $sformatf("columns of %s bytes after the m_len stall", shape));
      end
      check_counters("zero-length stall");
    endtask

    // -------------------------------------------------------------------------
    // Table reload behind a column taken while ENABLE was 1
    // -------------------------------------------------------------------------
    task test_table_before_disable();
      start_run(word_table());
      table_before_disable();
    endtask

    // Column W writes only escapes, so that it fills the output buffer behind a
    // held m_code, and column X is taken behind it. The host then clears ENABLE
    // and loads new rows for X's bytes. X keeps the table of the time its first
    // beat was taken, and a column whose first beat follows the CTRL write
    // takes the new rows.
    task table_before_disable();
      sce_table    tables [2];
      sce_table    old_table;
      sce_table    new_table;
      sce_column   wide;
      sce_column   late;
      sce_column   follower;
      sce_column   probe;
      byte_queue_t text;
      byte_queue_t symbol;
      int          lines [] = '{257, 258};
      int          first_serial;
      int          beat_serial;
      int          length_serial;
      int          bytes_before;
      int          errors_before;
      int          raised;
      int          waited;
      bit          differs;
      bit          changed [int];
      logic [31:0] value;
      text      = text_of("select, price");
      tables[0] = new();
      add_free(tables[0], text_of("select"));
      add_free(tables[0], text_of(", "));
      add_free(tables[0], text_of("price"));
      tables[1] = new();
      tables[1].copy_from(tables[0]);
      foreach (text[index]) begin
        if (!changed.exists(text[index])) begin
          changed[text[index]] = 1'b1;
          tables[1].clear_row(text[index]);
          symbol.delete();
          symbol.push_back(text[index]);
          tables[1].add(symbol, tables[1].free_code(100), 64'd0);
        end
      end

      // X must encode differently under the two tables
      probe = new();
      probe.add_string(text);
      probe.encode(tables[0]);
      symbol = probe.codes;
      probe.encode(tables[1]);
      differs = (symbol.size() != probe.codes.size());
      foreach (symbol[index]) begin
        if (index < probe.codes.size() && symbol[index] != probe.codes[index]) begin
          differs = 1'b1;
        end
      end
      if (!differs) begin
        fail("the bench's two tables encode X alike");
      end
      set_ready(READY_ON, 100, READY_ON, 100);
      set_gaps(0, 1, 0, 1);
      set_enable(1'b0);
      wait_idle("table before disable");
      load_table(tables[0]);
      set_enable(1'b1);

      foreach (lines[round]) begin
        old_table = tables[round % 2];
        new_table = tables[(round + 1) % 2];
        set_ready(READY_OFF, 0, READY_ON, 100);
        errors_before = error_count;
        bytes_before  = total_bytes_out;
        wide = new();
        wide.add_string(escape_text(test_random, BEAT_BYTES * lines[round], old_table));
        late = new();
        late.add_string(text);
        send_column(wide, old_table);
        first_serial = next_serial;
        send_column(late, old_table);
        beat_serial   = next_serial - 1;
        length_serial = next_len_serial - 1;

        // X taken, or at least its first beat, and not yet written
        waited = 0;
        while (!(accept_cycle.exists(beat_serial) && len_accept_cycle.exists(length_serial)) && waited < 2000) begin
          wait_core_edge();
          waited++;
        end
        if (!accept_cycle.exists(first_serial)) begin
          fail($sformatf("W of %0d lines: X's first beat not taken behind the held m_code", lines[round]));
        end
        reg_read(ADDR_BYTES_OUT, value);
        note($sformatf("W of %0d lines: %0d bytes written and X %0s taken when ENABLE is cleared", lines[round],
                       int'(value) - bytes_before, (waited < 2000) ? "wholly" : "partly"));
        if (int'(value) - bytes_before >= wide.codes.size() + late.codes.size()) begin
          fail($sformatf("W of %0d lines: X written before ENABLE was cleared", lines[round]));
        end

        // ENABLE cleared, m_code released four cfg_clk cycles after the acknowledge
        raised = requests;
        fork
          set_enable(1'b0);
          begin
            wait_request(raised);
            wait (seen_ack === 1'b1);
            wait_cfg_cycles(4);
            code_ready_mode = READY_ON;
            wait_cfg_cycles(4);
            follower = new();
            follower.add_string(text);
            send_column(follower, new_table);
          end
        join
        wait_idle($sformatf("W of %0d lines", lines[round]));
        load_table(new_table);
        set_enable(1'b1);
        wait_drained(20000, $sformatf("W of %0d lines, X and the column after the CTRL write", lines[round]));
        if (error_count == errors_before) begin
          note($sformatf("W of %0d lines: X encoded with the table of its time, the next column with the new rows",
                         lines[round]));
        end else begin
          fail($sformatf("W of %0d lines: W, X with the table of its time and the next column with the new rows expected",
                         lines[round]));
        end
      end
      check_counters("table before disable");
    endtask

    // -------------------------------------------------------------------------
    // Beats held back behind a short string
    // -------------------------------------------------------------------------
    // A long string, a short one and four strings of 8 to 16 bytes, with the
    // length after the short one offered 20 cycles late. The short length is
    // held while the long string is scanned, so beats may not run ahead of the
    // scan, and no beat is taken before the closing length of the window
    // before. Only the column's first beats may come before their lengths.
    task short_behind_long();
      sce_column   column;
      byte_queue_t text;
      int          beat_base;
      int          len_base;
      int          closing;
      int          pairs;
      int          early;
      set_ready(READY_ON, 100, READY_ON, 100);
      set_gaps(0, 1, 0, 1);
      early = 0;
      pairs = 0;
      for (int count = 0; count < 30; count++) begin
        column = new();
        text   = word_text(test_random, test_random.range(48, 96));
        column.add_string(text);
        text = word_text(test_random, test_random.range(1, 7));
        column.add_string(text);
        repeat (4) begin
          text = word_text(test_random, test_random.range(8, 16));
          column.add_string(text);
        end
        beat_base = next_serial;
        len_base  = next_len_serial;
        send_column(column, dut_table);
        len_queue[len_queue.size() - 4].gap = 20;
        wait_drained(4000, "short string behind a long one");
        for (int beat = 1; beat < column.beat_count(); beat++) begin
          closing = len_base + closing_string(column, beat - 1);
          pairs++;
          if (accept_cycle[beat_base + beat] <= len_accept_cycle[closing]) begin
            early++;
            if (early <= 3) begin
              fail($sformatf("short string behind a long one: beat %0d of column %0d taken at edge %0d, the closing length of the window before at edge %0d",
                             beat, column_serial - 1, accept_cycle[beat_base + beat], len_accept_cycle[closing]));
            end
          end
        end
      end
      note($sformatf("short string behind a long one: %0d of %0d beats taken before the closing length of the window before",
                     early, pairs));
      check_counters("short string behind a long one");
    endtask

    // -------------------------------------------------------------------------
    // Latency of every line with short strings
    // -------------------------------------------------------------------------
    // Columns of 2 to 8 beats with no more strings than beats, so that the
    // length stream keeps ahead of the beats. Clustered columns end in short
    // strings, which put two or more string ends into the last windows.
    function sce_column short_string_column(bit clustered);
      sce_column   column;
      byte_queue_t text;
      byte_queue_t part;
      int          beats;
      int          bytes;
      int          strings;
      int          cuts [$];
      int          cut;
      int          start;
      column  = new();
      beats   = test_random.range(2, 8);
      bytes   = test_random.range(BEAT_BYTES * beats - 7, BEAT_BYTES * beats);
      strings = test_random.range(clustered ? 2 : 1, beats);
      text    = word_text(test_random, bytes);
      if (clustered) begin
        cut = bytes;
        repeat (strings - 1) begin
          cut -= test_random.range(1, 4);
          cuts.push_front(cut);
        end
      end else begin
        while (cuts.size() < strings - 1) begin
          bit taken;
          cut   = test_random.range(1, bytes - 1);
          taken = 1'b0;
          foreach (cuts[index]) begin
            taken |= (cuts[index] == cut);
          end
          if (!taken) begin
            cuts.push_back(cut);
          end
        end
        cuts.sort();
      end
      cuts.push_back(bytes);
      start = 0;
      foreach (cuts[index]) begin
        part.delete();
        for (int place = start; place < cuts[index]; place++) begin
          part.push_back(text[place]);
        end
        column.add_string(part);
        start = cuts[index];
      end
      return column;
    endfunction

    // Place in the column of the string that ends at or beyond the window's last
    // byte, or of the column's last string
    function int closing_string(sce_column column, int window);
      int position;
      position = 0;
      foreach (column.lengths[index]) begin
        position += column.lengths[index];
        if (position >= BEAT_BYTES * (window + 1)) begin
          return index;
        end
      end
      return column.lengths.size() - 1;
    endfunction

    // Lines by latency since the last call
    function string latency_spread(ref int worst);
      string text;
      text = "";
      foreach (latency_lines[latency]) begin
        text = {text, $sformatf(" %0d:%0d", latency, latency_lines[latency])};
        if (latency > worst) begin
          worst = latency;
        end
      end
      latency_lines.delete();
      return text;
    endfunction

    task test_short_latency();
      start_run(word_table());
      short_string_latency();
    endtask

    // The table holds symbols of every length class
    task short_string_latency();
      sce_column column;
      int        lines;
      int        measured;
      int        worst;
      int        beat_base;
      int        len_base;
      int        closing;
      int        pairs;
      int        early;
      string     spread;
      set_ready(READY_ON, 100, READY_ON, 100);
      set_gaps(0, 1, 0, 1);
      latency_lengths = 1'b1;
      latency_tally   = 1'b1;
      lines           = 0;
      measured        = latency_count;
      latency_over    = 0;
      worst           = 0;
      latency_lines.delete();

      // both west streams at full rate, the lengths a few cycles ahead
      for (int count = 0; count < 300; count++) begin
        column = short_string_column(count % 2 == 1);
        send_column(column, dut_table, (count == 0) ? 6 : 0, 1'b1);
        lines += (column.codes.size() + LINE_BYTES - 1) / LINE_BYTES;
      end
      wait_drained(40000, "short strings at full rate");
      spread = latency_spread(worst);
      note($sformatf("short strings at full rate: cycles to m_code:lines%s", spread));

      // one column at a time into an empty buffer, lengths first
      for (int count = 0; count < 120; count++) begin
        column = short_string_column(count % 3 != 0);
        send_column(column, dut_table, 16, 1'b1);
        lines += (column.codes.size() + LINE_BYTES - 1) / LINE_BYTES;
        wait_drained(2000, "short strings one column at a time");
      end
      spread = latency_spread(worst);
      note($sformatf("short strings one column at a time: cycles to m_code:lines%s", spread));

      // One-byte strings, the lengths offered 40 cycles before the beats. String control
      // scans a window only after its closing length is taken, and with strings shorter
      // than 8 bytes no beat is taken before the window ahead of it is scanned.
      early = 0;
      pairs = 0;
      for (int count = 0; count < 24; count++) begin
        column    = word_column(test_random.range(24, 120), 1, 1, 0);
        beat_base = next_serial;
        len_base  = next_len_serial;
        send_column(column, dut_table, 40, 1'b1);
        lines += (column.codes.size() + LINE_BYTES - 1) / LINE_BYTES;
        wait_drained(4000, "one-byte strings, lengths first");
        for (int beat = 1; beat < column.beat_count(); beat++) begin
          closing = len_base + closing_string(column, beat - 1);
          pairs++;
          if (accept_cycle[beat_base + beat] <= len_accept_cycle[closing]) begin
            early++;
            if (early <= 3) begin
              fail($sformatf("one-byte strings: beat %0d of column %0d taken at edge %0d, the closing length of the window before at edge %0d",
                             beat, column_serial - 1, accept_cycle[beat_base + beat], len_accept_cycle[closing]));
            end
          end
        end
      end
      latency_tally   = 1'b0;
      latency_lengths = 1'b0;
      spread          = latency_spread(worst);
      note($sformatf("one-byte strings, lengths first: cycles to m_code:lines%s", spread));
      note($sformatf("one-byte strings, lengths first: %0d of %0d beats taken before the closing length of the window before",
                     early, pairs));

      measured = latency_count - measured;
      note($sformatf("short strings: %0d of %0d lines measured, %0d timed from a length taken after the beats", measured,
                     lines, latency_by_length));
      if (measured != lines) begin
        fail($sformatf("short strings: %0d of %0d lines measured", measured, lines));
      end
      if (latency_over > 0) begin
        fail($sformatf("short strings: %0d of %0d lines above %0d + %0d cycles, worst %0d", latency_over, lines,
                       LATENCY_LIMIT, DRAIN_CYCLES, worst));
      end
      check_counters("short latency");
    endtask

    // -------------------------------------------------------------------------
    // Latency of every line with zero-length strings
    // -------------------------------------------------------------------------
    // send_column times a line from the last length that ends in or before its
    // window, which puts a run of empty strings on a beat boundary into the
    // window before. That window can be written before the run's lengths are
    // taken, so these lines are timed from the closing length instead.
    function void add_words(sce_column column, int count, int shortest, int longest);
      byte_queue_t text;
      repeat (count) begin
        text = word_text(test_random, test_random.range(shortest, longest));
        column.add_string(text);
      end
    endfunction

    function string zero_place_name(int place);
      case (place)
        0:       return "at the column start";
        1:       return "in the middle of a beat";
        2:       return "on a beat boundary";
        3:       return "before the last string";
        4:       return "as the last strings";
        5:       return "as the last strings after a beat boundary";
        6:       return "before strings of 32 bytes or more";
        default: return "before strings of 1 to 7 bytes";
      endcase
    endfunction

    function sce_column zero_run_column(int place, int run);
      sce_column   column;
      byte_queue_t text;
      column = new();
      case (place)
        0: begin
          column.add_empty(run);
          add_words(column, 3, 1, 20);
        end
        1: begin
          text = word_text(test_random, BEAT_BYTES * test_random.range(0, 2) + test_random.range(1, 7));
          column.add_string(text);
          column.add_empty(run);
          add_words(column, 3, 1, 20);
        end
        2: begin
          text = word_text(test_random, BEAT_BYTES * test_random.range(1, 3));
          column.add_string(text);
          column.add_empty(run);
          add_words(column, 3, 1, 20);
        end
        3: begin
          add_words(column, 3, 1, 20);
          column.add_empty(run);
          add_words(column, 1, 1, 20);
        end
        4: begin
          add_words(column, 3, 1, 20);
          column.add_empty(run);
        end
        5: begin
          text = word_text(test_random, BEAT_BYTES * test_random.range(1, 3));
          column.add_string(text);
          column.add_empty(run);
        end
        6: begin
          add_words(column, 1, 1, 20);
          column.add_empty(run);
          add_words(column, 4, 32, 64);
        end
        default: begin
          add_words(column, 1, 1, 20);
          column.add_empty(run);
          add_words(column, 12, 1, 7);
        end
      endcase
      return column;
    endfunction

    // Runs of 0 to 40 empty strings between strings of 0 to 40 bytes
    function sce_column zero_mix_column();
      sce_column   column;
      byte_queue_t text;
      column = new();
      repeat (test_random.range(1, 6)) begin
        if (test_random.chance(50)) begin
          column.add_empty(test_random.range(0, 40));
        end else begin
          text = word_text(test_random, test_random.range(0, 40));
          column.add_string(text);
        end
      end
      if (column.string_count() == 0) begin
        column.add_empty(1);
      end
      return column;
    endfunction

    // Neither stream ahead, the lengths ahead or the beats ahead, in turn
    function int zero_lead(int count);
      case (count % 3)
        0:       return 0;
        1:       return test_random.range(2, 12);
        default: return -test_random.range(2, 12);
      endcase
    endfunction

    // A positive lead holds the column's first beat back and a negative one its
    // first length. Returns the column's lines.
    function int send_zero_column(sce_column column, int lead);
      int first_line;
      int beat_base;
      int len_base;
      int window;
      first_line = code_expect.size();
      beat_base  = next_serial;
      len_base   = next_len_serial;
      send_column(column, dut_table, (lead > 0) ? lead : 0, 1'b1);
      if (lead < 0) begin
        len_queue[len_queue.size() - column.string_count()].gap = -lead;
      end
      for (int index = first_line; index < code_expect.size(); index++) begin
        window                           = code_expect[index].window_serial - beat_base;
        code_expect[index].length_serial = len_base + closing_string(column, window);
      end
      return code_expect.size() - first_line;
    endfunction

    task zero_length_latency();
      int        runs [] = '{1, 7, 8, 9, 16, 33, 100, 300};
      sce_column column;
      int        lines;
      int        measured;
      int        timed;
      int        worst;
      string     spread;
      set_ready(READY_ON, 100, READY_ON, 100);
      set_gaps(0, 1, 0, 1);
      latency_lengths = 1'b1;
      latency_tally   = 1'b1;
      lines           = 0;
      measured        = latency_count;
      timed           = latency_by_length;
      latency_over    = 0;
      worst           = 0;
      latency_lines.delete();

      // every place and run back to back
      for (int place = 0; place < 8; place++) begin
        foreach (runs[index]) begin
          column = zero_run_column(place, runs[index]);
          lines += send_zero_column(column, zero_lead(place + index));
        end
      end
      wait_drained(40000, "zero-length runs back to back");
      spread = latency_spread(worst);
      note($sformatf("zero-length runs back to back: cycles to m_code:lines%s", spread));

      // one column at a time into an empty block
      for (int place = 0; place < 8; place++) begin
        foreach (runs[index]) begin
          column = zero_run_column(place, runs[index]);
          lines += send_zero_column(column, (index % 2 == 0) ? 16 : -16);
          wait_drained(4000, "zero-length runs one column at a time");
        end
        spread = latency_spread(worst);
        note($sformatf("zero-length runs %s: cycles to m_code:lines%s", zero_place_name(place), spread));
      end

      // random columns back to back
      for (int count = 0; count < 300; count++) begin
        column = zero_mix_column();
        lines += send_zero_column(column, zero_lead(count));
      end
      wait_drained(40000, "zero-length runs mixed with strings");
      latency_tally   = 1'b0;
      latency_lengths = 1'b0;
      spread          = latency_spread(worst);
      note($sformatf("zero-length runs mixed with strings: cycles to m_code:lines%s", spread));

      measured = latency_count - measured;
      note($sformatf("zero-length strings: %0d of %0d lines measured, %0d timed from a length taken after the beats",
                     measured, lines, latency_by_length - timed));
      if (measured != lines) begin
        fail($sformatf("zero-length strings: %0d of %0d lines measured", measured, lines));
      end
      if (latency_over > 0) begin
        fail($sformatf("zero-length strings: %0d of %0d lines above %0d + %0d cycles, worst %0d", latency_over,
                       lines, LATENCY_LIMIT, DRAIN_CYCLES, worst));
      end
      check_counters("zero-length latency");
    endtask


    // =========================================================================
    // White-box probes
    // =========================================================================
    // Every gate cell stays closed while the block is idle, and every clock
    // gate wrapper was checked on every edge of the run
    task check_probes();
      if (!probes_loaded) begin
        note("white-box probes not loaded");
        return;
      end
      wait_cycles(20);
      #(0.1);
      gates_quiet = 1'b1;
      wait_cycles(120);
      #(0.1);
      gates_quiet = 1'b0;
      $display("probes: %0d clock gate wrappers checked on every edge (%0d gated pulses), %0d gate cells closed while idle, %0d table replicas",
               gate_wrappers, gate_pulses, gate_cells, table_macros);
      if (gate_cells == 0) begin
        fail("no clock gate cell found for the probes");
      end
      if (gate_wrappers > 0 && gate_wrappers != gate_cells) begin
        fail($sformatf("%0d clock gate wrappers checked against %0d gate cells", gate_wrappers, gate_cells));
      end
      if (table_macros != 8 || table_replicas != 8'hFF) begin
        fail($sformatf("table probes in %0d macros, replicas %08b", table_macros, table_replicas));
      end
    endtask

    // =========================================================================
    // Run
    // =========================================================================
    task run();
      case (test_name)
        "workload":             test_workload();
        "escape":               test_escape();
        "short_columns":        test_short_columns();
        "length_stalls":        test_length_stalls();
        "tiny_strings":         test_tiny_strings();
        "east_stalls":          test_east_stalls();
        "length_errors":        test_length_errors();
        "table_access":         test_table_access();
        "registers":            test_registers();
        "resets":               test_resets();
        "handshake_resets":     test_handshake_resets();
        "cases":                test_cases();
        "len_error_full_beat":  test_len_error_full_beat();
        "long_length_stall":    test_long_length_stall();
        "zero_length_stall":    test_zero_length_stall();
        "table_before_disable": test_table_before_disable();
        "short_latency":        test_short_latency();
        default:                fail($sformatf("unknown test %s", test_name));
      endcase

      // nothing extra afterwards
      wait_cycles(200);
      if (traffic_pending()) begin
        fail("traffic left at the end");
      end
      check_probes();
      $display("summary: %0d beats in, %0d lengths in, %0d m_code beats, %0d m_len words, %0d register accesses",
               str_transfers, len_transfers, code_transfers, mlen_transfers, reg_accesses);
      $display("summary: %0d core resets, %0d cfg resets, %0d core cycles", core_resets, cfg_resets, core_cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      end
      $finish;
    endtask

  endclass

endpackage

// ============================================================================
// latency_trace_tb.sv
// Cycle trace of window write latency and drain
// ============================================================================

`timescale 1ns/1ps

module latency_trace_tb;

  localparam real CORE_HALF  = 0.4165;
  localparam real CFG_HALF   = 2.5;
  localparam real RESET_TIME = 40.0;
  localparam int  TIMEOUT    = 2000;

  // Table: rows 0x10 to 0x6F hold a one-byte symbol coded as the byte less
  // 0x10, every other row is empty, so its byte is sent as an escape
  localparam logic [7:0] SYMBOL_FIRST = 8'h10;
  localparam logic [7:0] SYMBOL_LAST  = 8'h6F;
  localparam logic [7:0] LITERAL_BASE = 8'hA0;

  // Register map
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_TABLE_INDEX = 16'h0010;
  localparam logic [15:0] ADDR_TABLE_CMD   = 16'h0014;
  localparam logic [15:0] ADDR_TABLE_DATA0 = 16'h0020;

  // --------------------------------------------------------------------------
  // Expected edges
  // --------------------------------------------------------------------------
  // Stages of one window, counted in core_clk edges from the edge that takes
  // beat n (E0). The lookahead beat is beat n+1 in continuous traffic and
  // none for a column's last beat. The closing length is traced only where
  // it is taken after the window's beats.
  typedef enum int {
    ACCEPT, LOOKAHEAD, LENGTH, WINDOW, DISTRIBUTE, READ, MATCH, TRANSPORT, JUMP, SELECT, COMPACT,
    WRITE_SETUP, WRITE, DRAIN_READ, PORT_REGISTER, TRANSFER, STAGES
  } stage_t;

  localparam string STAGE_NAME [STAGES] = '{
    "accept beat n", "accept beat n+1", "accept last length", "window", "distribute", "read", "match",
    "transport", "jump", "select", "compact", "write setup", "buffer write", "drain read", "m_code register",
    "m_code transfer"};

  localparam int TRACES = 6;

  localparam string TRACE_NAME [TRACES] = '{
    "continuous window", "window after an input pause", "column-end window", "continuous window with spill",
    "column-end window with spill", "column-end window with spill, last length with its beat"};

  // -1 where the stage does not apply
  localparam int EXPECTED [TRACES][STAGES] = '{
    '{0,  1, -1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14},
    '{0,  4, -1, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17},
    '{0, -1, -1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14},
    '{0,  1, -1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 12, 13, 14, 15},
    '{0, -1, -1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 12, 13, 14, 15},
    '{0, -1,  0, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 15, 16}};

  // Write latency from the later of the beats and the last length, and drain
  // to the m_code transfer
  localparam int EXPECTED_LATENCY [TRACES] = '{10, 10, 11, 11, 12, 13};
  localparam int EXPECTED_DRAIN           = 3;
  localparam int LATENCY_LIMIT            = 13;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         core_clk      = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic [63:0]  s_str_tdata   = '0;
  logic [7:0]   s_str_tkeep   = '0;
  logic         s_str_tlast   = 1'b0;
  logic         s_str_tvalid  = 1'b0;
  logic         s_str_tready;
  logic [31:0]  s_len_data    = '0;
  logic         s_len_valid   = 1'b0;
  logic         s_len_ready;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [127:0] m_code_tdata;
  logic [15:0]  m_code_tkeep;
  logic         m_code_tlast;
  logic         m_code_tvalid;
  logic         m_code_tready = 1'b1;
  logic [31:0]  m_len_data;
  logic         m_len_valid;
  logic         m_len_ready   = 1'b1;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  linosa_sce dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .s_str_tdata   (s_str_tdata),
    .s_str_tkeep   (s_str_tkeep),
    .s_str_tlast   (s_str_tlast),
    .s_str_tvalid  (s_str_tvalid),
    .s_str_tready  (s_str_tready),
    .s_len_data    (s_len_data),
    .s_len_valid   (s_len_valid),
    .s_len_ready   (s_len_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .m_code_tdata  (m_code_tdata),
    .m_code_tkeep  (m_code_tkeep),
    .m_code_tlast  (m_code_tlast),
    .m_code_tvalid (m_code_tvalid),
    .m_code_tready (m_code_tready),
    .m_len_data    (m_len_data),
    .m_len_valid   (m_len_valid),
    .m_len_ready   (m_len_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("latency_trace: mismatch, %s", message);
    $error("latency_trace: %s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  // Column 0 has eight beats of symbol bytes in strings of 16, 24 and 24
  // bytes, with a pause before beat 6. Columns 1 and 2 follow at once, each
  // with a beat of escaped bytes that emits 16 bytes onto a line already
  // holding 8, so the window's last byte spills into the next line. In
  // column 1 that window has a lookahead beat, and in column 2 it is the
  // column's last. Their lengths are all taken before the beats. Column 3
  // comes to the empty block with each length offered together with a beat.
  // Its last string starts in its first beat, so string control needs two
  // steps after the last length, and its last window spills.
  localparam int FIRST_BEATS   = 13;
  localparam int FIRST_LENGTHS = 5;
  localparam int BEATS         = 15;

  localparam bit BEAT_ESCAPED [BEATS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 1};
  localparam bit BEAT_LAST    [BEATS] = '{0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 1, 0, 1};

  localparam int          LENGTHS = 7;
  localparam logic [31:0] LENGTH_WORD [LENGTHS] = '{32'd16, 32'd24, {1'b1, 31'd24}, {1'b1, 31'd24},
                                                   {1'b1, 31'd16}, 32'd3, {1'b1, 31'd13}};
  localparam logic [31:0] RESULT_WORD [LENGTHS] = '{32'd16, 32'd24, {1'b1, 31'd24}, {1'b1, 31'd32},
                                                   {1'b1, 31'd24}, 32'd3, {1'b1, 31'd21}};

  localparam int TRACE_BEAT   [TRACES] = '{3, 5, 7, 9, 12, 14};
  localparam int TRACE_LENGTH [TRACES] = '{-1, -1, -1, -1, -1, 6};

  localparam int PAUSE_BEAT   = 6;
  localparam int PAUSE_CYCLES = 3;

  logic [63:0] beat_data [BEATS];
  logic [7:0]  trace_byte [TRACES];
  int          trace_line_address [TRACES];

  // Expected m_code beats, from the encoding rule
  logic [127:0] line_data [$];
  logic [15:0]  line_keep [$];
  logic         line_last [$];
  int           first_lines;

  initial begin
    logic [7:0] symbol;
    logic [7:0] literal;
    logic [7:0] codes [$];
    logic [7:0] value;

    symbol  = SYMBOL_FIRST;
    literal = LITERAL_BASE;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (BEAT_ESCAPED[beat]) begin
          value = literal;
          literal++;
          codes.push_back(8'hFF);
          codes.push_back(value);
        end else begin
          value = symbol;
          symbol++;
          codes.push_back(value - SYMBOL_FIRST);
        end
        beat_data[beat][8*lane +: 8] = value;
      end

      if (BEAT_LAST[beat]) begin
        for (int first = 0; first < codes.size(); first += 16) begin
          line_data.push_back('0);
          line_keep.push_back('0);
          line_last.push_back(first + 16 >= codes.size());
          for (int lane = 0; lane < 16 && first + lane < codes.size(); lane++) begin
            line_data[$][8*lane +: 8] = codes[first + lane];
            line_keep[$][lane]        = 1'b1;
          end
        end
        codes.delete();
        if (beat < FIRST_BEATS) begin
          first_lines = line_data.size();
        end
      end
    end

    // The window's last byte: a code, or the literal after an escape
    for (int trace = 0; trace < TRACES; trace++) begin
      value             = beat_data[TRACE_BEAT[trace]][63:56];
      trace_byte[trace] = BEAT_ESCAPED[TRACE_BEAT[trace]] ? value : value - SYMBOL_FIRST;
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;

    @(negedge cfg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no reg_ack for address %04h", address));
        return;
      end
    end
    value   = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  // Only TABLE_DATA0 changes, since every symbol is one byte long
  task automatic load_table();
    logic [31:0] staged;
    logic [31:0] word;
    staged = '0;
    for (int row = 0; row < 256; row++) begin
      word = (row >= SYMBOL_FIRST && row <= SYMBOL_LAST) ? {23'd0, 1'b1, 8'(row - SYMBOL_FIRST)} : '0;
      if (word !== staged) begin
        write_register(ADDR_TABLE_DATA0, word);
        staged = word;
      end
      write_register(ADDR_TABLE_INDEX, 32'(row));
      write_register(ADDR_TABLE_CMD, 32'd1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Edge counter and probes
  // --------------------------------------------------------------------------
  // Each probe runs at the falling edge. A register loaded by the last rising
  // edge shows its new value there, and a macro or port samples at the next
  // rising edge what stands at its pins there.
  int edge_count = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic int lane_of(logic [127:0] data, logic [7:0] value);
    for (int lane = 0; lane < 16; lane++) begin
      if (data[8*lane +: 8] === value) begin
        return lane;
      end
    end
    return -1;
  endfunction

  int seen [TRACES][STAGES];

  initial begin
    for (int trace = 0; trace < TRACES; trace++) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        seen[trace][stage] = -1;
      end
      trace_line_address[trace] = -1;
    end
  end

  function automatic void mark(int trace, stage_t stage, int at);
    if (seen[trace][stage] < 0) begin
      seen[trace][stage] = at;
    end
  endfunction

  // Fill-pair write of either half, with the line address
  function automatic bit buffer_write(input logic [7:0] value, output int address);
    logic [127:0] line [2];
    logic         we [2];
    logic [7:0]   addr [2];
    line[0] = {dut.u_out_buffer.g_pair[0].u_high.u_macro.wd_in, dut.u_out_buffer.g_pair[0].u_low.u_macro.wd_in};
    line[1] = {dut.u_out_buffer.g_pair[1].u_high.u_macro.wd_in, dut.u_out_buffer.g_pair[1].u_low.u_macro.wd_in};
    we[0]   = dut.u_out_buffer.g_pair[0].u_low.u_macro.ce_in & dut.u_out_buffer.g_pair[0].u_low.u_macro.we_in
            & dut.u_out_buffer.g_pair[0].u_high.u_macro.ce_in & dut.u_out_buffer.g_pair[0].u_high.u_macro.we_in;
    we[1]   = dut.u_out_buffer.g_pair[1].u_low.u_macro.ce_in & dut.u_out_buffer.g_pair[1].u_low.u_macro.we_in
            & dut.u_out_buffer.g_pair[1].u_high.u_macro.ce_in & dut.u_out_buffer.g_pair[1].u_high.u_macro.we_in;
    addr[0] = dut.u_out_buffer.g_pair[0].u_low.u_macro.addr_in;
    addr[1] = dut.u_out_buffer.g_pair[1].u_low.u_macro.addr_in;
    for (int pair = 0; pair < 2; pair++) begin
      if (we[pair] === 1'b1 && lane_of(line[pair], value) >= 0) begin
        address = 256 * pair + int'(addr[pair]);
        return 1'b1;
      end
    end
    address = -1;
    return 1'b0;
  endfunction

  // Drain-pair read of the line's address
  function automatic bit buffer_read(input int address);
    logic read [2];
    logic [7:0] addr [2];
    read[0] = dut.u_out_buffer.g_pair[0].u_low.u_macro.ce_in & ~dut.u_out_buffer.g_pair[0].u_low.u_macro.we_in;
    read[1] = dut.u_out_buffer.g_pair[1].u_low.u_macro.ce_in & ~dut.u_out_buffer.g_pair[1].u_low.u_macro.we_in;
    addr[0] = dut.u_out_buffer.g_pair[0].u_low.u_macro.addr_in;
    addr[1] = dut.u_out_buffer.g_pair[1].u_low.u_macro.addr_in;
    return address >= 0 && read[address / 256] === 1'b1 && int'(addr[address / 256]) == address % 256;
  endfunction

  always @(negedge core_clk) begin
    int         address;
    logic [7:0] code;
    logic [7:0] offset_byte;
    for (int trace = 0; trace < TRACES; trace++) begin
      code = trace_byte[trace];
      offset_byte = beat_data[TRACE_BEAT[trace]][63:56];

      // West port, sampled by the next edge
      if (s_str_tvalid === 1'b1 && s_str_tready === 1'b1) begin
        if (s_str_tdata === beat_data[TRACE_BEAT[trace]]) begin
          mark(trace, ACCEPT, edge_count + 1);
        end
        if (!BEAT_LAST[TRACE_BEAT[trace]] && s_str_tdata === beat_data[TRACE_BEAT[trace] + 1]) begin
          mark(trace, LOOKAHEAD, edge_count + 1);
        end
      end
      if (TRACE_LENGTH[trace] >= 0 && s_len_valid === 1'b1 && s_len_ready === 1'b1 &&
          s_len_data === LENGTH_WORD[TRACE_LENGTH[trace]]) begin
        mark(trace, LENGTH, edge_count + 1);
      end

      // Window and lookup unit of offset 7, which holds the window's last byte
      if (dut.u_window_former.win_valid === 1'b1 && dut.u_window_former.win_bytes[7] === offset_byte) begin
        mark(trace, WINDOW, edge_count);
      end
      if (dut.g_lookup[7].u_lookup.valid_e3 === 1'b1 && dut.g_lookup[7].u_lookup.lead_e3 === offset_byte) begin
        mark(trace, DISTRIBUTE, edge_count);
        if (dut.g_lookup[7].u_lookup.u_table.u_macro.ce_in === 1'b1 &&
            dut.g_lookup[7].u_lookup.u_table.u_macro.addr_in === offset_byte) begin
          mark(trace, READ, edge_count + 1);
        end
      end
      if (dut.u_jump_chain.valid_delay[5] === 1'b1 && dut.match[7].code === code) begin
        mark(trace, MATCH, edge_count);
      end
      if (dut.u_jump_chain.valid_e6 === 1'b1 && dut.u_jump_chain.match_e6[7].code === code) begin
        mark(trace, TRANSPORT, edge_count);
      end
      if (dut.u_jump_chain.valid_e7 === 1'b1 && dut.u_jump_chain.code_e7[7] === code) begin
        mark(trace, JUMP, edge_count);
      end
      if (dut.sel.valid === 1'b1 && dut.place.emit[7] === 1'b1 && dut.place.code[7] === code) begin
        mark(trace, SELECT, edge_count);
      end

      // Accumulator, write setup and the buffer macros
      for (int slot = 0; slot < 4; slot++) begin
        if (lane_of(dut.u_compactor.slot_data[slot], code) >= 0) begin
          mark(trace, COMPACT, edge_count);
        end
      end
      if (dut.u_out_buffer.write_valid === 1'b1 && lane_of(dut.u_out_buffer.write_data, code) >= 0) begin
        mark(trace, WRITE_SETUP, edge_count);
      end
      if (seen[trace][WRITE] < 0 && buffer_write(code, address)) begin
        mark(trace, WRITE, edge_count + 1);
        trace_line_address[trace] = address;
      end
      if (seen[trace][WRITE] >= 0 && seen[trace][WRITE] <= edge_count && buffer_read(trace_line_address[trace])) begin
        mark(trace, DRAIN_READ, edge_count + 1);
      end

      // East port
      if (m_code_tvalid === 1'b1 && lane_of(m_code_tdata, code) >= 0) begin
        mark(trace, PORT_REGISTER, edge_count);
        if (m_code_tready === 1'b1) begin
          mark(trace, TRANSFER, edge_count + 1);
        end
      end
    end
  end

  // m_code and m_len contents
  int lines_seen   = 0;
  int results_seen = 0;

  function automatic logic [127:0] keep_mask(logic [15:0] keep);
    for (int lane = 0; lane < 16; lane++) begin
      keep_mask[8*lane +: 8] = {8{keep[lane]}};
    end
  endfunction

  always @(posedge core_clk) begin
    if (m_code_tvalid === 1'b1 && m_code_tready === 1'b1) begin
      if (lines_seen >= line_data.size()) begin
        fail($sformatf("m_code beat %0d beyond the %0d expected", lines_seen, line_data.size()));
      end else if (m_code_tkeep !== line_keep[lines_seen] || m_code_tlast !== line_last[lines_seen] ||
                   (m_code_tdata & keep_mask(m_code_tkeep)) !== line_data[lines_seen]) begin
        fail($sformatf("m_code beat %0d: tdata %032h tkeep %04h tlast %b, expected %032h %04h %b", lines_seen,
                       m_code_tdata, m_code_tkeep, m_code_tlast, line_data[lines_seen], line_keep[lines_seen],
                       line_last[lines_seen]));
      end
      lines_seen++;
    end
    if (m_len_valid === 1'b1 && m_len_ready === 1'b1) begin
      if (results_seen >= LENGTHS || m_len_data !== RESULT_WORD[results_seen]) begin
        fail($sformatf("m_len word %0d is %08h", results_seen, m_len_data));
      end
      results_seen++;
    end
  end

  // Continuous traffic: the west port takes a beat at every edge
  int accepted    = 0;
  int first_taken = -1;
  int last_taken  = -1;

  always @(posedge core_clk) begin
    if (s_str_tvalid === 1'b1 && s_str_tready === 1'b1 && accepted < FIRST_BEATS) begin
      if (first_taken < 0) begin
        first_taken = edge_count;
      end
      last_taken = edge_count;
      accepted++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] status;
    int          waited;

    #(RESET_TIME);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (20) @(posedge core_clk);

    load_table();
    write_register(ADDR_CTRL, 32'd1);
    access(1'b0, ADDR_STATUS, '0, status);
    if (status[3:1] !== 3'b000) begin
      fail($sformatf("STATUS %08h after the table load", status));
    end
    repeat (20) @(posedge core_clk);

    // Lengths first, so that no window waits for one
    for (int index = 0; index < FIRST_LENGTHS; index++) begin
      s_len_data  <= LENGTH_WORD[index];
      s_len_valid <= 1'b1;
      do begin
        @(posedge core_clk);
      end while (s_len_ready !== 1'b1);
    end
    s_len_valid <= 1'b0;
    repeat (20) @(posedge core_clk);

    // Beats back to back but for one pause
    for (int beat = 0; beat < FIRST_BEATS; beat++) begin
      if (beat == PAUSE_BEAT) begin
        s_str_tvalid <= 1'b0;
        repeat (PAUSE_CYCLES) @(posedge core_clk);
      end
      s_str_tdata  <= beat_data[beat];
      s_str_tkeep  <= 8'hFF;
      s_str_tlast  <= BEAT_LAST[beat];
      s_str_tvalid <= 1'b1;
      do begin
        @(posedge core_clk);
      end while (s_str_tready !== 1'b1);
    end
    s_str_tvalid <= 1'b0;

    waited = 0;
    while ((lines_seen < first_lines || results_seen < FIRST_LENGTHS) && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20) @(posedge core_clk);

    // Column 3: each beat offered together with a length
    fork
      for (int beat = FIRST_BEATS; beat < BEATS; beat++) begin
        s_str_tdata  <= beat_data[beat];
        s_str_tkeep  <= 8'hFF;
        s_str_tlast  <= BEAT_LAST[beat];
        s_str_tvalid <= 1'b1;
        do begin
          @(posedge core_clk);
        end while (s_str_tready !== 1'b1);
      end
      for (int index = FIRST_LENGTHS; index < LENGTHS; index++) begin
        s_len_data  <= LENGTH_WORD[index];
        s_len_valid <= 1'b1;
        do begin
          @(posedge core_clk);
        end while (s_len_ready !== 1'b1);
      end
    join
    s_str_tvalid <= 1'b0;
    s_len_valid  <= 1'b0;

    waited = 0;
    while ((lines_seen < line_data.size() || results_seen < LENGTHS) && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20) @(posedge core_clk);

    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic report();
    int start;
    int later;
    int latency;
    int drain;
    int worst;

    if (accepted != FIRST_BEATS || last_taken - first_taken != FIRST_BEATS - 1 + PAUSE_CYCLES) begin
      fail($sformatf("%0d beats taken over %0d edges, expected %0d over %0d", accepted,
                     last_taken - first_taken + 1, FIRST_BEATS, FIRST_BEATS + PAUSE_CYCLES));
    end
    if (lines_seen != line_data.size() || results_seen != LENGTHS) begin
      fail($sformatf("%0d of %0d m_code beats and %0d of %0d m_len words seen", lines_seen, line_data.size(), results_seen,
                     LENGTHS));
    end

    for (int trace = 0; trace < TRACES; trace++) begin
      start = seen[trace][ACCEPT];
      later = (seen[trace][LOOKAHEAD] >= 0) ? seen[trace][LOOKAHEAD] : start;
      later = (seen[trace][LENGTH] > later) ? seen[trace][LENGTH] : later;
      $display("latency_trace: %s, beat %0d, last byte %02h, buffer pair %0d address %0d", TRACE_NAME[trace],
               TRACE_BEAT[trace], trace_byte[trace], trace_line_address[trace] / 256, trace_line_address[trace] % 256);
      for (int stage = 0; stage < STAGES; stage++) begin
        if (EXPECTED[trace][stage] < 0 && seen[trace][stage] < 0) begin
          continue;
        end
        $display("latency_trace:   %s edge E%0d", padded(STAGE_NAME[stage], 20),
                 (seen[trace][stage] < 0) ? -1 : seen[trace][stage] - start);
        if (start < 0 || seen[trace][stage] < 0 || seen[trace][stage] - start != EXPECTED[trace][stage]) begin
          fail($sformatf("%s: %s at E%0d, expected E%0d", TRACE_NAME[trace], STAGE_NAME[stage],
                         (start < 0 || seen[trace][stage] < 0) ? -1 : seen[trace][stage] - start,
                         EXPECTED[trace][stage]));
        end
      end

      latency = seen[trace][WRITE] - later;
      worst   = (trace == 0 || latency > worst) ? latency : worst;
      drain   = seen[trace][TRANSFER] - seen[trace][WRITE];
      $display("latency_trace:   write latency %0d cycles from the later beat or length, drain %0d to the m_code transfer (%0d to its register)",
               latency, drain, seen[trace][PORT_REGISTER] - seen[trace][WRITE]);
      if (latency != EXPECTED_LATENCY[trace]) begin
        fail($sformatf("%s: write latency %0d, expected %0d", TRACE_NAME[trace], latency, EXPECTED_LATENCY[trace]));
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("%s: write latency %0d over the limit of %0d", TRACE_NAME[trace], latency, LATENCY_LIMIT));
      end
      if (drain != EXPECTED_DRAIN) begin
        fail($sformatf("%s: drain %0d, expected %0d", TRACE_NAME[trace], drain, EXPECTED_DRAIN));
      end
    end

    if (errors == 0) begin
      $display("PASS latency_trace: %0d windows traced, write latency worst %0d cycles against the limit of %0d, drain %0d cycles to the m_code transfer",
               TRACES, worst, LATENCY_LIMIT, EXPECTED_DRAIN);
    end else begin
      $display("FAIL latency_trace: %0d mismatches", errors);
      $fatal(1);
    end
  endtask

endmodule

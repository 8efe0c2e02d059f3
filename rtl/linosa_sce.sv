// ============================================================================
// linosa_sce.sv
// Static symbol-table string encoder, top level
// ============================================================================

module linosa_sce
  import sce_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // String bytes and lengths in
  input  logic [63:0]  s_str_tdata,
  input  logic [7:0]   s_str_tkeep,
  input  logic         s_str_tlast,
  input  logic         s_str_tvalid,
  output logic         s_str_tready,
  input  logic [31:0]  s_len_data,
  input  logic         s_len_valid,
  output logic         s_len_ready,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Codes and compressed lengths out
  output logic [127:0] m_code_tdata,
  output logic [15:0]  m_code_tkeep,
  output logic         m_code_tlast,
  output logic         m_code_tvalid,
  input  logic         m_code_tready,
  output logic [31:0]  m_len_data,
  output logic         m_len_valid,
  input  logic         m_len_ready,

  // Scan, stitched in the layout
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  sce_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  sce_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .rst_n       (cfg_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Register port and its core side
  // --------------------------------------------------------------------------
  logic                             enable_cfg;
  logic                             enable;
  logic                             core_req;
  logic [1:0]                       core_request;
  logic [1:0]                       core_counter;
  logic [7:0]                       core_row;
  logic [2:0]                       core_replica;
  logic [ROW_BITS-1:0]              core_wdata;
  logic                             core_ack;
  logic                             core_refused;
  logic [ROW_BITS-1:0]              core_rdata;
  logic                             idle;
  logic                             len_error;
  logic                             reg_ack_flop;
  logic                             tbl_req;
  logic                             tbl_we;
  logic [7:0]                       tbl_addr;
  logic [ROW_BITS-1:0]              tbl_wdata;
  logic [2:0]                       tbl_replica;
  logic [OFFSETS-1:0][ROW_BITS-1:0] row_rdata;
  logic [ROW_BITS-1:0]              read_row;
  logic                             column_done;
  logic [3:0]                       strings_added;
  logic                             beat_taken;
  logic [3:0]                       beat_bytes;
  logic [4:0]                       bytes_out_added;

  sce_reg_port u_reg_port (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_sync_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack_flop),
    .reg_rdata      (reg_rdata),
    .enable         (enable_cfg),
    .core_req       (core_req),
    .core_request   (core_request),
    .core_counter   (core_counter),
    .core_row       (core_row),
    .core_replica   (core_replica),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_refused   (core_refused),
    .core_rdata     (core_rdata),
    .core_idle      (idle),
    .core_len_error (len_error),
    .core_rst_n     (core_rst_sync_n)
  );

  sce_reg_core u_reg_core (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .core_req        (core_req),
    .core_request    (core_request),
    .core_counter    (core_counter),
    .core_row        (core_row),
    .core_replica    (core_replica),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_refused    (core_refused),
    .core_rdata      (core_rdata),
    .enable_async    (enable_cfg),
    .enable          (enable),
    .idle            (idle),
    .tbl_req         (tbl_req),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_replica     (tbl_replica),
    .read_row        (read_row),
    .column_done     (column_done),
    .strings_added   (strings_added),
    .beat_taken      (beat_taken),
    .beat_bytes      (beat_bytes),
    .bytes_out_added (bytes_out_added)
  );

  // --------------------------------------------------------------------------
  // Window former and string control
  // --------------------------------------------------------------------------
  logic         str_ready_flop;
  logic         len_ready_flop;
  logic         len_valid_flop;
  logic         out_credit_ok;
  logic         dp_busy;
  next_window_t next;
  logic [2:0]   scanned_ahead;
  logic         scanning;
  logic         keeping_pace;
  logic         issue;
  window_t      win;
  select_t      sel;
  place_t       place;

  sce_window_former u_window_former (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .s_str_tdata   (s_str_tdata),
    .s_str_tkeep   (s_str_tkeep),
    .s_str_tlast   (s_str_tlast),
    .s_str_tvalid  (s_str_tvalid),
    .s_str_tready  (str_ready_flop),
    .enable        (enable),
    .out_credit_ok (out_credit_ok),
    .dp_busy       (dp_busy),
    .next          (next),
    .scanned_ahead (scanned_ahead),
    .scanning      (scanning),
    .keeping_pace  (keeping_pace),
    .issue         (issue),
    .len_error     (len_error),
    .idle          (idle),
    .beat_taken    (beat_taken),
    .beat_bytes    (beat_bytes),
    .column_done   (column_done),
    .win           (win)
  );

  sce_string_ctrl u_string_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .s_len_data      (s_len_data),
    .s_len_valid     (s_len_valid),
    .s_len_ready     (len_ready_flop),
    .len_error       (len_error),
    .next            (next),
    .issue           (issue),
    .scanned_ahead   (scanned_ahead),
    .scanning        (scanning),
    .keeping_pace    (keeping_pace),
    .sel             (sel),
    .m_len_data      (m_len_data),
    .m_len_valid     (len_valid_flop),
    .m_len_ready     (m_len_ready),
    .strings_added   (strings_added),
    .bytes_out_added (bytes_out_added)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------
  match_t [OFFSETS-1:0] match;

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_lookup
    sce_lookup_unit #(
      .OFFSET (offset)
    ) u_lookup (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .scan_en   (scan_en),
      .win       (win),
      .tbl_req   (tbl_req),
      .tbl_we    (tbl_we),
      .tbl_addr  (tbl_addr),
      .tbl_wdata (tbl_wdata),
      .row_rdata (row_rdata[offset]),
      .match     (match[offset])
    );
  end

  // --------------------------------------------------------------------------
  // Table read-back chain
  // --------------------------------------------------------------------------
  // Each stage is placed by its own lookup unit, so that one row bus runs
  // along the strip instead of eight into the register core. Every
  // READ_SPAN-th stage is registered, and the core side waits for them.
  localparam int READ_SPAN = OFFSETS / READ_STAGES;

  logic [OFFSETS-1:0][ROW_BITS-1:0] read_chain;
  logic [READ_STAGES-1:0]           read_strobe;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      read_strobe <= '0;
    end else begin
      read_strobe <= {read_strobe[READ_STAGES-2:0], tbl_req & ~tbl_we};
    end
  end

  for (genvar unit = 0; unit < OFFSETS; unit++) begin : g_read
    logic [ROW_BITS-1:0] pick;

    if (unit == 0) begin : g_first
      assign pick = row_rdata[unit];
    end else begin : g_next
      assign pick = (tbl_replica == 3'(unit)) ? row_rdata[unit] : read_chain[unit-1];
    end

    if (unit % READ_SPAN == READ_SPAN - 1) begin : g_register
      logic                gated_clk;
      logic [ROW_BITS-1:0] value;

      sce_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (read_strobe[unit / READ_SPAN]),
        .scan_en   (scan_en),
        .rst_n     (core_rst_sync_n),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= pick;
      end

      assign read_chain[unit] = value;
    end else begin : g_pass
      assign read_chain[unit] = pick;
    end
  end

  assign read_row = read_chain[OFFSETS-1];

  sce_jump_chain u_jump_chain (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .win     (win),
    .match   (match),
    .sel     (sel),
    .place   (place)
  );

  logic                       line_valid;
  logic [LINE_BYTES-1:0][7:0] line_data;
  logic [4:0]                 line_bytes;
  logic                       line_last;
  logic                       acc_busy;
  logic                       code_valid_flop;

  sce_compactor u_compactor (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .sel        (sel),
    .place      (place),
    .line_valid (line_valid),
    .line_data  (line_data),
    .line_bytes (line_bytes),
    .line_last  (line_last),
    .acc_busy   (acc_busy)
  );

  sce_out_buffer u_out_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .win_valid       (win.valid),
    .win_col_end     (win.col_end),
    .absorb_valid    (sel.valid),
    .absorb_col_end  (place.col_end),
    .absorb_col_last (sel.col_last),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_bytes      (line_bytes),
    .line_last       (line_last),
    .acc_busy        (acc_busy),
    .out_credit_ok   (out_credit_ok),
    .dp_busy         (dp_busy),
    .m_code_tdata    (m_code_tdata),
    .m_code_tkeep    (m_code_tkeep),
    .m_code_tlast    (m_code_tlast),
    .m_code_tvalid   (code_valid_flop),
    .m_code_tready   (m_code_tready)
  );

  // --------------------------------------------------------------------------
  // Handshake outputs drop as soon as their domain's reset is asserted
  // --------------------------------------------------------------------------
  assign s_str_tready  = str_ready_flop & core_rst_n;
  assign s_len_ready   = len_ready_flop & core_rst_n;
  assign m_code_tvalid = code_valid_flop & core_rst_n;
  assign m_len_valid   = len_valid_flop & core_rst_n;
  assign reg_ack       = reg_ack_flop & cfg_rst_n;

endmodule

// ============================================================================
// linosa_sce_tb.sv
// Self-checking top-level testbench of the string encoder
// ============================================================================

`timescale 1ns / 1ps

module linosa_sce_tb;

  import sce_bench_pkg::*;

  sce_bench_if ports ();
  sce_bench    bench;

  // device outputs
  logic          s_str_tready;
  logic          s_len_ready;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [127:0]  m_code_tdata;
  logic [15:0]   m_code_tkeep;
  logic          m_code_tlast;
  logic          m_code_tvalid;
  logic [31:0]   m_len_data;
  logic          m_len_valid;
  logic [7:0]    scan_out;

  string test_name;
  int    seed;
  real   period_ns;
  real   core_high_ns;
  real   core_low_ns;
  bit    settings_ready = 1'b0;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  linosa_sce dut (
    .core_clk      (ports.core_clk),
    .cfg_clk       (ports.cfg_clk),
    .core_rst_n    (ports.core_rst_n),
    .cfg_rst_n     (ports.cfg_rst_n),
    .s_str_tdata   (ports.s_str_tdata),
    .s_str_tkeep   (ports.s_str_tkeep),
    .s_str_tlast   (ports.s_str_tlast),
    .s_str_tvalid  (ports.s_str_tvalid),
    .s_str_tready  (s_str_tready),
    .s_len_data    (ports.s_len_data),
    .s_len_valid   (ports.s_len_valid),
    .s_len_ready   (s_len_ready),
    .reg_req       (ports.reg_req),
    .reg_we        (ports.reg_we),
    .reg_addr      (ports.reg_addr),
    .reg_wdata     (ports.reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .m_code_tdata  (m_code_tdata),
    .m_code_tkeep  (m_code_tkeep),
    .m_code_tlast  (m_code_tlast),
    .m_code_tvalid (m_code_tvalid),
    .m_code_tready (ports.m_code_tready),
    .m_len_data    (m_len_data),
    .m_len_valid   (m_len_valid),
    .m_len_ready   (ports.m_len_ready),
    .scan_en       (ports.scan_en),
    .scan_in       (ports.scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    wait (settings_ready);
    forever begin
      #(core_low_ns);
      ports.core_clk = 1'b1;
      #(core_high_ns);
      ports.core_clk = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(CFG_PHASE_NS);
    forever begin
      ports.cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      ports.cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // Outputs are handed over as they stand before the edge's updates
  always @(posedge ports.core_clk) begin
    bench.core_edge({s_str_tready, s_len_ready, m_code_tdata, m_code_tkeep, m_code_tlast, m_code_tvalid, m_len_data,
                     m_len_valid, scan_out});
  end

  always @(posedge ports.cfg_clk) begin
    bench.cfg_edge(reg_ack, reg_rdata);
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    core_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, period_ns);

    bench          = new(ports, test_name, seed);
    settings_ready = 1'b1;
    bench.run();
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    wait (settings_ready);
    #(bench.watchdog_us() * 1000.0);
    $display("ERROR %0.3f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

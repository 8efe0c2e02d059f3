// ============================================================================
// reset_xcheck_tb.sv
// Control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HALF  = 0.4165;
  localparam real CFG_HALF   = 2.5;
  localparam real RESET_TIME = 40.0;
  localparam int  RUN_CYCLES = 400;

  // Ports
  logic         core_clk      = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;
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

  // Clocks of unrelated phase
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // ------------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------------
  // From the end of the shortest reset on, through release and a few
  // register accesses, no control output may be unknown.
  logic [5:0] control;
  int         samples;
  int         unknown_samples;
  realtime    first_unknown;
  logic [5:0] unknown_seen;

  assign control = {s_str_tready, s_len_ready, m_code_tvalid, m_code_tlast, m_len_valid, reg_ack};

  function automatic string control_names(logic [5:0] mask);
    string names [6];
    string text;

    names = '{"s_str_tready", "s_len_ready", "m_code_tvalid", "m_code_tlast", "m_len_valid", "reg_ack"};
    text = "";
    for (int index = 0; index < 6; index++) begin
      if (mask[5 - index]) begin
        text = {text, (text == "") ? "" : " ", names[index]};
      end
    end
    return text;
  endfunction

  logic checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        if (unknown_samples == 0) begin
          first_unknown = $realtime;
        end
        unknown_samples++;
        for (int index = 0; index < 6; index++) begin
          if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
            unknown_seen[index] = 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;

    @(negedge cfg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    samples         = 0;
    unknown_samples = 0;
    unknown_seen    = '0;
    core_rst_n      = 1'bx;
    cfg_rst_n       = 1'bx;

    #3.0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    #(RESET_TIME);
    checking = 1'b1;

    #7.0;
    core_rst_n = 1'b1;
    #3.0;
    cfg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    access(1'b0, 16'h0000, 32'h0);
    access(1'b1, 16'h0004, 32'h1);
    access(1'b0, 16'h0008, 32'h0);
    access(1'b0, 16'h0030, 32'h0);
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (unknown_samples == 0 && samples > 0) begin
      $display("PASS reset_xcheck: 6 control outputs known in all %0d core_clk samples after a %0.0f ns reset",
               samples, RESET_TIME);
      $finish;
    end
    $display("FAIL reset_xcheck: %0d of %0d samples unknown, first at %0.3f ns, on %s", unknown_samples, samples,
             first_unknown, control_names(unknown_seen));
    $fatal(1);
  end

endmodule

// ============================================================================
// scan_flush_tb.sv
// Shift-mode flush of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS      = 8;
  localparam int PATTERN     = 96;
  localparam int LONGEST     = 4096;
  localparam real HALF_CYCLE = 5.0;

  // Ports
  logic         core_clk      = 1'b0;
  logic         cfg_clk       = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         cfg_rst_n     = 1'b1;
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
  logic         m_code_tready = 1'b0;
  logic [31:0]  m_len_data;
  logic         m_len_valid;
  logic         m_len_ready   = 1'b0;
  logic         scan_en       = 1'b1;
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

  // Both clocks at the shift period, in phase
  always #(HALF_CYCLE) core_clk = ~core_clk;
  always #(HALF_CYCLE) cfg_clk  = ~cfg_clk;

  // ------------------------------------------------------------------------
  // Chain lengths from the layout's chain list
  // ------------------------------------------------------------------------
  // Each line of the list is: chain, position, clock, instance.
  int    length [CHAINS];
  string chain_file;

  task automatic read_chains();
    int    file;
    int    chain;
    int    position;
    string line;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL scan_flush: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL scan_flush: cannot read %s", chain_file);
      $fatal(1);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "%d %d", chain, position) == 2) begin
        if (chain < 0 || chain >= CHAINS) begin
          $display("FAIL scan_flush: chain %0d in %s is out of range", chain, chain_file);
          $fatal(1);
        end
        length[chain]++;
      end
    end
    $fclose(file);
  endtask

  // ------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------
  // Every SDFHx1 stage gives QN, so a chain of odd length inverts its data.
  // scan_in changes at the falling edge and scan_out is sampled just before
  // the rising one, so the bit driven ahead of edge n is seen ahead of edge
  // n + length.
  logic pattern [CHAINS][LONGEST + PATTERN];
  int   errors    [CHAINS];
  int   unknowns  [CHAINS];
  int   compared  [CHAINS];
  int   cycles;

  initial begin
    int seed;
    int failed;

    read_chains();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || length[chain] > LONGEST) begin
        $display("FAIL scan_flush: chain %0d has %0d cells in the list", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] + PATTERN > cycles) begin
        cycles = length[chain] + PATTERN;
      end
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LONGEST + PATTERN; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_CYCLE - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source >= 0 && source < PATTERN) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][source] ^ length[chain][0])) begin
            errors[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d, %0d cells, %s, %0d of %0d bits wrong, %0d unknown", chain, length[chain],
               length[chain][0] ? "inverting" : "not inverting", errors[chain], compared[chain], unknowns[chain]);
      if (errors[chain] != 0 || unknowns[chain] != 0 || compared[chain] != PATTERN) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan_flush: %0d chains, %0d bits each through every chain, %0d shift cycles", CHAINS, PATTERN,
               cycles);
      $finish;
    end
    $display("FAIL scan_flush: %0d of %0d chains lost or changed the pattern", failed, CHAINS);
    $fatal(1);
  end

endmodule

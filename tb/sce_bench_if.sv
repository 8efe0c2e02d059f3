// ============================================================================
// sce_bench_if.sv
// Device inputs driven by the bench
// ============================================================================

interface sce_bench_if;
  logic          core_clk       = 1'b0;
  logic          cfg_clk        = 1'b0;
  logic          core_rst_n     = 1'b0;
  logic          cfg_rst_n      = 1'b0;
  logic [63:0]   s_str_tdata    = '0;
  logic [7:0]    s_str_tkeep    = '0;
  logic          s_str_tlast    = 1'b0;
  logic          s_str_tvalid   = 1'b0;
  logic [31:0]   s_len_data     = '0;
  logic          s_len_valid    = 1'b0;
  logic          reg_req        = 1'b0;
  logic          reg_we         = 1'b0;
  logic [15:0]   reg_addr       = '0;
  logic [31:0]   reg_wdata      = '0;
  logic          m_code_tready  = 1'b0;
  logic          m_len_ready    = 1'b0;
  logic          scan_en        = 1'b0;
  logic [7:0]    scan_in        = '0;
endinterface

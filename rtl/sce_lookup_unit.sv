// ============================================================================
// sce_lookup_unit.sv
// Table replica and longest match at one offset
// ============================================================================

module sce_lookup_unit
  import sce_pkg::*;
#(
  parameter int OFFSET = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Window at E2, of which this offset reads its own bytes and limit
  /* verilator lint_off UNUSEDSIGNAL */
  input  window_t             win,
  /* verilator lint_on UNUSEDSIGNAL */

  // Host table access
  input  logic                tbl_req,
  input  logic                tbl_we,
  input  logic [7:0]          tbl_addr,
  input  logic [ROW_BITS-1:0] tbl_wdata,
  output logic [ROW_BITS-1:0] row_rdata,

  // Longest match at E5
  output match_t              match
);

  localparam int FOLLOW = MAX_SYMBOL - 1;

  // --------------------------------------------------------------------------
  // E3 distribute
  // --------------------------------------------------------------------------
  logic                   valid_e3;
  logic                   clk_e3;
  logic [7:0]             lead_e3;
  logic [FOLLOW-1:0][7:0] follow_e3;
  logic [3:0]             limit_e3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= win.valid;
    end
  end

  sce_clock_gate u_gate_e3 (
    .clk       (clk),
    .enable    (win.valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    lead_e3   <= win.bytes[OFFSET];
    follow_e3 <= win.bytes[OFFSET+FOLLOW:OFFSET+1];
    limit_e3  <= win.limit[OFFSET];
  end

  // --------------------------------------------------------------------------
  // E4 read
  // --------------------------------------------------------------------------
  logic                   valid_e4;
  logic                   clk_e4;
  logic [7:0]             lead_e4;
  logic [FOLLOW-1:0][7:0] follow_e4;
  logic [MAX_SYMBOL:1]    reach_e4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
    end else begin
      valid_e4 <= valid_e3;
    end
  end

  sce_clock_gate u_gate_e4 (
    .clk       (clk),
    .enable    (valid_e3),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (clk_e4)
  );

  // Limit as a thermometer: reach_e4[k] is set when k bytes fit
  always_ff @(posedge clk_e4) begin
    lead_e4   <= lead_e3;
    follow_e4 <= follow_e3;
    for (int k = 1; k <= MAX_SYMBOL; k++) begin
      reach_e4[k] <= limit_e3 >= 4'(k);
    end
  end

  // Host access takes the macro only while the encoder is idle
  logic                table_ce;
  logic                table_we;
  logic [7:0]          table_addr;
  logic [ROW_BITS-1:0] row;

  assign table_ce   = valid_e3 | tbl_req;
  assign table_we   = tbl_req & tbl_we;
  assign table_addr = tbl_req ? tbl_addr : lead_e3;

  sce_sram_256x128 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (tbl_wdata),
    .rdata (row)
  );

  assign row_rdata = row;

  // --------------------------------------------------------------------------
  // E5 match
  // --------------------------------------------------------------------------

  // Byte compares
  logic              two_equal;
  logic [2:0]        four_equal;
  logic [FOLLOW-1:0] eight_equal;

  assign two_equal = row[ROW2_BYTE_LSB +: 8] == follow_e4[0];

  for (genvar k = 0; k < 3; k++) begin : g_four
    assign four_equal[k] = row[ROW4_BYTES_LSB + 8*k +: 8] == follow_e4[k];
  end

  for (genvar k = 0; k < FOLLOW; k++) begin : g_eight
    assign eight_equal[k] = row[ROW8_BYTES_LSB + 8*k +: 8] == follow_e4[k];
  end

  // Candidates within the limit, each a flat AND of its compares
  logic       long4;
  logic [1:0] size8;
  logic       fit4;
  logic       fit8;
  logic [6:4] skip8;
  logic       hit1;
  logic       hit2;
  logic       hit4;
  logic       hit8;

  assign long4 = row[ROW4_LONG];
  assign size8 = row[ROW8_LEN_LSB +: 2];

  assign fit4 = long4 ? reach_e4[4] : reach_e4[3];
  assign fit8 = ((size8 == 2'd0) & reach_e4[5])
              | ((size8 == 2'd1) & reach_e4[6])
              | ((size8 == 2'd2) & reach_e4[7])
              | ((size8 == 2'd3) & reach_e4[8]);

  // Symbol bytes beyond the symbol's length are not compared
  assign skip8[4] = size8 == 2'd0;
  assign skip8[5] = ~size8[1];
  assign skip8[6] = ~(size8[1] & size8[0]);

  assign hit1 = row[ROW1_VALID] & reach_e4[1];
  assign hit2 = row[ROW2_VALID] & two_equal & reach_e4[2];
  assign hit4 = row[ROW4_VALID] & four_equal[0] & four_equal[1] & (four_equal[2] | ~long4) & fit4;
  assign hit8 = row[ROW8_VALID] & (&eight_equal[3:0]) & (&(eight_equal[6:4] | skip8)) & fit8;

  // Longest hit, else escape if a byte is there. The longest candidate,
  // whose compare is the deepest, drives the last select.
  logic   miss;
  match_t match_next;

  assign miss = ~hit1 & ~hit2 & ~hit4 & ~hit8;

  always_comb begin
    match_next.escape = reach_e4[1] & miss;

    if (hit8) begin
      match_next.length = 4'd5 + 4'(size8);
      match_next.code   = row[ROW8_CODE_LSB +: 8];
    end else if (hit4) begin
      match_next.length = 4'd3 + 4'(long4);
      match_next.code   = row[ROW4_CODE_LSB +: 8];
    end else if (hit2) begin
      match_next.length = 4'd2;
      match_next.code   = row[ROW2_CODE_LSB +: 8];
    end else if (hit1) begin
      match_next.length = 4'd1;
      match_next.code   = row[ROW1_CODE_LSB +: 8];
    end else begin
      match_next.length = 4'(reach_e4[1]);
      match_next.code   = lead_e4 & {8{reach_e4[1]}};
    end
  end

  logic clk_e5;

  sce_clock_gate u_gate_e5 (
    .clk       (clk),
    .enable    (valid_e4),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (clk_e5)
  );

  always_ff @(posedge clk_e5) begin
    match <= match_next;
  end

endmodule

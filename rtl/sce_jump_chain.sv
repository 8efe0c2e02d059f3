// ============================================================================
// sce_jump_chain.sv
// Greedy path for every start, select by carried start
// ============================================================================

module sce_jump_chain
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Window at E2, of which only the control fields are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  window_t              win,
  /* verilator lint_on UNUSEDSIGNAL */

  // Match results at E5
  input  match_t [OFFSETS-1:0] match,

  // Selected path at E8
  output select_t              sel,
  output place_t               place
);

  // Path positions 0..15: the window and its lookahead
  localparam int SPAN = 2 * OFFSETS;

  typedef logic [OFFSETS-1:0][SPAN-1:0] reach_t;

  // Boolean square of the reach relation: paths of up to twice the steps.
  // A path ends at its first position past the window, so positions 8 to 15
  // need no row of their own.
  function automatic reach_t square(reach_t reach);
    reach_t result;
    for (int s = 0; s < OFFSETS; s++) begin
      for (int j = 0; j < SPAN; j++) begin
        result[s][j] = 1'b0;
        for (int i = s; i < OFFSETS; i++) begin
          result[s][j] = result[s][j] | (reach[s][i] & reach[i][j]);
        end
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // E3 to E5 window control
  // --------------------------------------------------------------------------
  logic [5:3]      valid_delay;
  logic [5:3]      first_delay;
  logic [5:3]      ends_only_delay;
  logic [5:3]      col_end_delay;
  logic [5:3][3:0] end_pos_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[4:3], win.valid};
    end
  end

  always_ff @(posedge clk) begin
    first_delay     <= {first_delay[4:3], win.first};
    ends_only_delay <= {ends_only_delay[4:3], win.ends_only};
    col_end_delay   <= {col_end_delay[4:3], win.col_end};
    end_pos_delay   <= {end_pos_delay[4:3], win.col_end_pos};
  end

  // --------------------------------------------------------------------------
  // E6 transport
  // --------------------------------------------------------------------------

  // Column end inside the window, or one-hot in the lookahead
  logic                    ends_here_next;
  logic [SPAN-1:OFFSETS+1] claim_pos_next;

  assign ends_here_next = col_end_delay[5] & (end_pos_delay[5] <= 4'(OFFSETS));

  for (genvar e = OFFSETS + 1; e < SPAN; e++) begin : g_claim_pos
    assign claim_pos_next[e] = col_end_delay[5] & (end_pos_delay[5] == 4'(e));
  end

  // The match registers sit by their macros and feed only these flops, so
  // placement keeps them next to their compares. The step decode and the
  // first squaring wait for E7.
  logic                    valid_e6;
  logic                    clk_e6;
  match_t [OFFSETS-1:0]    match_e6;
  logic                    first_e6;
  logic                    ends_only_e6;
  logic                    col_end_e6;
  logic                    ends_here_e6;
  logic [SPAN-1:OFFSETS+1] claim_pos_e6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e6 <= 1'b0;
    end else begin
      valid_e6 <= valid_delay[5];
    end
  end

  sce_clock_gate u_gate_e6 (
    .clk       (clk),
    .enable    (valid_delay[5]),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (clk_e6)
  );

  always_ff @(posedge clk_e6) begin
    match_e6     <= match;
    first_e6     <= first_delay[5];
    ends_only_e6 <= ends_only_delay[5];
    col_end_e6   <= col_end_delay[5];
    ends_here_e6 <= ends_here_next;
    claim_pos_e6 <= claim_pos_next;
  end

  // --------------------------------------------------------------------------
  // E7 jump
  // --------------------------------------------------------------------------

  // Step to the next path position; a position without a byte steps by one.
  // Lengths stop at eight, so the top bit alone marks an eight.
  logic [OFFSETS-1:0][MAX_SYMBOL:1] step;
  logic [OFFSETS-1:0]               emit_e6;
  logic [OFFSETS-1:0]               escape_e6;
  logic [OFFSETS-1:0][7:0]          code_e6;

  always_comb begin
    for (int p = 0; p < OFFSETS; p++) begin
      step[p][1] = ~match_e6[p].length[3] & (match_e6[p].length[2:1] == 2'd0);
      for (int k = 2; k < MAX_SYMBOL; k++) begin
        step[p][k] = ~match_e6[p].length[3] & (match_e6[p].length[2:0] == 3'(k));
      end
      step[p][MAX_SYMBOL] = match_e6[p].length[3];
      emit_e6[p]   = match_e6[p].length != 4'd0;
      escape_e6[p] = match_e6[p].escape;
      code_e6[p]   = match_e6[p].code;
    end
  end

  // One step from every start, then three squarings cover eight steps
  reach_t step_reach;
  reach_t path;

  always_comb begin
    step_reach = '0;
    for (int s = 0; s < OFFSETS; s++) begin
      step_reach[s][s] = 1'b1;
      for (int k = 1; k <= MAX_SYMBOL; k++) begin
        step_reach[s][s+k] = step[s][k];
      end
    end
  end

  assign path = square(square(square(step_reach)));

  // Per start: bytes on the path and end offset one-hot. A path ends at
  // exactly one position past the window.
  logic [OFFSETS-1:0][OFFSETS-1:0] emit_path;
  logic [OFFSETS-1:0][OFFSETS-1:0] escape_path;
  logic [OFFSETS-1:0][OFFSETS-1:0] end_hot;

  always_comb begin
    for (int s = 0; s < OFFSETS; s++) begin
      emit_path[s]   = path[s][OFFSETS-1:0] & emit_e6;
      escape_path[s] = path[s][OFFSETS-1:0] & escape_e6;
      end_hot[s]     = path[s][SPAN-1:OFFSETS];
    end
  end

  logic                            valid_e7;
  logic                            clk_e7;
  logic [OFFSETS-1:0][OFFSETS-1:0] emit_path_e7;
  logic [OFFSETS-1:0][OFFSETS-1:0] escape_path_e7;
  logic [OFFSETS-1:0][OFFSETS-1:0] end_hot_e7;
  logic [SPAN-1:OFFSETS+1]         claim_pos_e7;
  logic [OFFSETS-1:0][7:0]         code_e7;
  logic                            first_e7;
  logic                            ends_only_e7;
  logic                            col_end_e7;
  logic                            ends_here_e7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e7 <= 1'b0;
    end else begin
      valid_e7 <= valid_e6;
    end
  end

  sce_clock_gate u_gate_e7 (
    .clk       (clk),
    .enable    (valid_e6),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (clk_e7)
  );

  always_ff @(posedge clk_e7) begin
    emit_path_e7   <= emit_path;
    escape_path_e7 <= escape_path;
    end_hot_e7     <= end_hot;
    claim_pos_e7   <= claim_pos_e6;
    code_e7        <= code_e6;
    first_e7       <= first_e6;
    ends_only_e7   <= ends_only_e6;
    col_end_e7     <= col_end_e6;
    ends_here_e7   <= ends_here_e6;
  end

  // --------------------------------------------------------------------------
  // E8 select
  // --------------------------------------------------------------------------

  // Carried start: the only loop from one window to the next. A path that
  // lands exactly on a column end in the lookahead claims the column's last
  // window; the next window, which holds the rest of that symbol, is then
  // not last. Windows that carry only string ends leave both unchanged.
  // The start is kept one-hot, so each select below is a flat AND-OR.
  // It is registered as its window enters E7, from the carry that the
  // window ahead leaves, so the first-window choice is off the select.
  logic [OFFSETS-1:0] carry;
  logic               claimed;
  logic [OFFSETS-1:0] start;
  logic [OFFSETS-1:0] end_select;
  logic               claim_select;
  logic [OFFSETS-1:0] emit_select;
  logic [OFFSETS-1:0] escape_select;
  logic [OFFSETS-1:0] carry_next;
  logic               claimed_next;

  always_comb begin
    end_select    = '0;
    emit_select   = '0;
    escape_select = '0;
    for (int s = 0; s < OFFSETS; s++) begin
      end_select    = end_select    | ({OFFSETS{start[s]}} & end_hot_e7[s]);
      emit_select   = emit_select   | ({OFFSETS{start[s]}} & emit_path_e7[s]);
      escape_select = escape_select | ({OFFSETS{start[s]}} & escape_path_e7[s]);
    end
  end

  // The claim is taken from the selected end, which keeps it out of E7
  assign claim_select = |(end_select[OFFSETS-1:1] & claim_pos_e7);

  assign carry_next   = (ends_only_e7 & ~first_e7) ? carry : end_select;
  assign claimed_next = ends_only_e7 ? claimed : claim_select;

  always_ff @(posedge clk_e7) begin
    if (!rst_n) begin
      start <= OFFSETS'(1);
    end else if (first_e6) begin
      start <= OFFSETS'(1);
    end else if (valid_e7) begin
      start <= carry_next;
    end else begin
      start <= carry;
    end
  end

  // Bytes per position on the selected path: 1 for a code, 2 for an escape
  logic [OFFSETS-1:0][1:0] weight;

  for (genvar p = 0; p < OFFSETS; p++) begin : g_weight
    assign weight[p] = {escape_select[p], emit_select[p] & ~escape_select[p]};
  end

  // Prefix sums by a three-level tree on the selected path only. Sums for
  // every start before the select would add this tree behind the squarings.
  logic [2:0] sum_0_1;
  logic [2:0] sum_2_3;
  logic [2:0] sum_4_5;
  logic [2:0] sum_6_7;
  logic [3:0] sum_0_2;
  logic [3:0] sum_0_3;
  logic [3:0] sum_4_6;
  logic [3:0] sum_4_7;
  logic [4:0] sum_0_4;
  logic [4:0] sum_0_5;
  logic [4:0] sum_0_6;
  logic [4:0] sum_0_7;

  assign sum_0_1 = 3'(weight[0]) + 3'(weight[1]);
  assign sum_2_3 = 3'(weight[2]) + 3'(weight[3]);
  assign sum_4_5 = 3'(weight[4]) + 3'(weight[5]);
  assign sum_6_7 = 3'(weight[6]) + 3'(weight[7]);
  assign sum_0_2 = 4'(sum_0_1) + 4'(weight[2]);
  assign sum_0_3 = 4'(sum_0_1) + 4'(sum_2_3);
  assign sum_4_6 = 4'(sum_4_5) + 4'(weight[6]);
  assign sum_4_7 = 4'(sum_4_5) + 4'(sum_6_7);
  assign sum_0_4 = 5'(sum_0_3) + 5'(weight[4]);
  assign sum_0_5 = 5'(sum_0_3) + 5'(sum_4_5);
  assign sum_0_6 = 5'(sum_0_3) + 5'(sum_4_6);
  assign sum_0_7 = 5'(sum_0_3) + 5'(sum_4_7);

  logic                    valid_e8;
  logic                    clk_e8;
  logic                    col_last_e8;
  logic [OFFSETS-1:0][4:0] prefix_e8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e8 <= 1'b0;
    end else begin
      valid_e8 <= valid_e7;
    end
  end

  sce_clock_gate u_gate_e8 (
    .clk       (clk),
    .enable    (valid_e7),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (clk_e8)
  );

  always_ff @(posedge clk_e8) begin
    if (!rst_n) begin
      carry   <= OFFSETS'(1);
      claimed <= 1'b0;
    end else begin
      carry   <= carry_next;
      claimed <= claimed_next;
    end
  end

  always_ff @(posedge clk_e8) begin
    col_last_e8   <= claim_select | (ends_here_e7 & ~claimed);
    prefix_e8[0]  <= 5'(weight[0]);
    prefix_e8[1]  <= 5'(sum_0_1);
    prefix_e8[2]  <= 5'(sum_0_2);
    prefix_e8[3]  <= 5'(sum_0_3);
    prefix_e8[4]  <= sum_0_4;
    prefix_e8[5]  <= sum_0_5;
    prefix_e8[6]  <= sum_0_6;
    prefix_e8[7]  <= sum_0_7;
    place.col_end <= col_end_e7;
    place.emit    <= emit_select;
    place.escape  <= escape_select;
    place.code    <= code_e7;
  end

  assign sel.valid    = valid_e8;
  assign sel.col_last = col_last_e8;
  assign sel.prefix   = prefix_e8;

endmodule

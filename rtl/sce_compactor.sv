// ============================================================================
// sce_compactor.sv
// Packs code and literal bytes into 16-byte lines
// ============================================================================

module sce_compactor
  import sce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Selected path at E8
  input  select_t                    sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  place_t                     place,
  /* verilator lint_on UNUSEDSIGNAL */

  // Oldest unwritten line, taken by the output buffer every cycle
  output logic                       line_valid,
  output logic [LINE_BYTES-1:0][7:0] line_data,
  output logic [4:0]                 line_bytes,
  output logic                       line_last,

  // Unwritten bytes held
  output logic                       acc_busy
);

  // A window can finish two lines, a full one and a column's last, but over
  // any run of k windows at most k + 1 lines finish, because a column starts
  // on a new line and emits at most 16 bytes per window. With one line
  // written per cycle, at most two finished lines wait for the write, so the
  // accumulator holds those two and the current partial line. A window that
  // meets that state writes its spilled bytes into a fourth slot at the edge
  // that still reads the oldest line out, so four slots are needed.

  localparam int STAGE_BYTES = 2 * LINE_BYTES;

  // --------------------------------------------------------------------------
  // Accumulator state
  // --------------------------------------------------------------------------
  logic [1:0] head;
  logic [1:0] current;
  logic [3:0] fill;
  logic       dirty;

  logic [ACC_LINES-1:0][LINE_BYTES-1:0][7:0] slot_data;
  logic [ACC_LINES-1:0][4:0]                 slot_bytes;
  logic [ACC_LINES-1:0]                      slot_last;

  // --------------------------------------------------------------------------
  // Byte placement
  // --------------------------------------------------------------------------

  // Place of each position's first byte in the current line and the next
  logic [OFFSETS-1:0][4:0]             target;
  logic [OFFSETS-1:0][STAGE_BYTES-1:0] target_hot;
  logic [OFFSETS-1:0][7:0]             first_byte;

  always_comb begin
    for (int p = 0; p < OFFSETS; p++) begin
      if (p == 0) begin
        target[p] = 5'(fill);
      end else begin
        target[p] = 5'(fill) + sel.prefix[p-1];
      end
      for (int j = 0; j < STAGE_BYTES; j++) begin
        target_hot[p][j] = target[p] == 5'(j);
      end
      first_byte[p] = place.code[p] | {8{place.escape[p]}};
    end
  end

  // Escape 255 at the target, the literal one byte later
  logic [STAGE_BYTES-1:0][7:0] stage_data;
  logic [STAGE_BYTES-1:0]      stage_hit;

  always_comb begin
    stage_data = '0;
    stage_hit  = '0;
    for (int j = 0; j < STAGE_BYTES; j++) begin
      for (int p = 0; p < OFFSETS; p++) begin
        stage_hit[j]  = stage_hit[j] | (place.emit[p] & target_hot[p][j]);
        stage_data[j] = stage_data[j] | ({8{place.emit[p] & target_hot[p][j]}} & first_byte[p]);
        if (j > 0) begin
          stage_hit[j]  = stage_hit[j] | (place.escape[p] & target_hot[p][j-1]);
          stage_data[j] = stage_data[j] | ({8{place.escape[p] & target_hot[p][j-1]}} & place.code[p]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line bookkeeping
  // --------------------------------------------------------------------------
  logic [4:0] end_fill;
  logic       full;
  logic       spill;
  logic       finish_current;
  logic       finish_next;
  logic [1:0] current_next;
  logic [3:0] fill_next;
  logic       pending;
  logic       wrote_partial;
  logic       bytes_added;
  logic       dirty_next;

  assign end_fill       = 5'(fill) + sel.prefix[OFFSETS-1];
  assign full           = end_fill[4];
  assign spill          = end_fill[4] & (end_fill[3:0] != 4'd0);
  assign finish_current = sel.valid & (full | sel.col_last);
  assign finish_next    = sel.valid & sel.col_last & spill;
  assign current_next   = current + 2'(finish_current) + 2'(finish_next);

  always_comb begin
    if (!sel.valid) begin
      fill_next = fill;
    end else if (sel.col_last) begin
      fill_next = 4'd0;
    end else begin
      fill_next = end_fill[3:0];
    end
  end

  // Finished lines leave first, then the partial line if it changed
  assign pending       = head != current;
  assign wrote_partial = ~pending & dirty;
  assign bytes_added   = sel.valid & (sel.prefix[OFFSETS-1] != 5'd0);
  assign dirty_next    = (fill_next != 4'd0) & (bytes_added | (dirty & ~wrote_partial));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= 2'd0;
      current <= 2'd0;
      fill    <= 4'd0;
      dirty   <= 1'b0;
    end else begin
      head    <= head + 2'(pending);
      current <= current_next;
      fill    <= fill_next;
      dirty   <= dirty_next;
    end
  end

  // --------------------------------------------------------------------------
  // Line slots
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < ACC_LINES; k++) begin : g_slot
    logic                       low_select;
    logic                       high_select;
    logic                       slot_clk;
    logic [LINE_BYTES-1:0][7:0] data;
    logic [4:0]                 bytes;
    logic                       last;

    assign low_select  = current == 2'(k);
    assign high_select = current + 2'd1 == 2'(k);

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (sel.valid & (low_select | high_select)),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int b = 0; b < LINE_BYTES; b++) begin
        if (low_select && stage_hit[b]) begin
          data[b] <= stage_data[b];
        end else if (high_select && stage_hit[LINE_BYTES+b]) begin
          data[b] <= stage_data[LINE_BYTES+b];
        end
      end
    end

    // Byte count and last flag of a line as it finishes
    always_ff @(posedge slot_clk) begin
      if (low_select && finish_current) begin
        bytes <= full ? 5'd16 : end_fill;
        last  <= sel.col_last & ~spill;
      end else if (high_select && finish_next) begin
        bytes <= {1'b0, end_fill[3:0]};
        last  <= 1'b1;
      end
    end

    assign slot_data[k]  = data;
    assign slot_bytes[k] = bytes;
    assign slot_last[k]  = last;
  end

  // --------------------------------------------------------------------------
  // Line out
  // --------------------------------------------------------------------------

  // Lanes above the byte count are sent as zero
  assign line_valid = pending | dirty;
  assign line_bytes = pending ? slot_bytes[head] : {1'b0, fill};
  assign line_last  = pending & slot_last[head];
  assign acc_busy   = pending | dirty;

  for (genvar b = 0; b < LINE_BYTES; b++) begin : g_lane
    assign line_data[b] = slot_data[head][b] & {8{line_bytes > 5'(b)}};
  end

endmodule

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
  logic [1:0]            head;
  logic [3:0]            head_hot;
  logic [3:0]            current_hot;
  logic [3:0]            fill;
  logic [4:0]            room;
  logic                  pending;
  logic [LINE_BYTES-1:0] fill_hot;
  logic                  dirty;

  logic [ACC_LINES-1:0][LINE_BYTES-1:0][7:0] slot_data;
  logic [ACC_LINES-1:0][4:0]                 slot_bytes;
  logic [ACC_LINES-1:0][LINE_BYTES-1:0]      slot_keep;
  logic [ACC_LINES-1:0]                      slot_last;

  // --------------------------------------------------------------------------
  // Byte placement
  // --------------------------------------------------------------------------

  // Place of each position's first byte counted from the fill
  logic [OFFSETS-1:0][LINE_BYTES-1:0] target_hot;
  logic [OFFSETS-1:0][7:0]            first_byte;

  always_comb begin
    for (int p = 0; p < OFFSETS; p++) begin
      for (int j = 0; j < LINE_BYTES; j++) begin
        if (p == 0) begin
          target_hot[p][j] = j == 0;
        end else begin
          target_hot[p][j] = sel.prefix[p-1] == 5'(j);
        end
      end
      first_byte[p] = place.code[p] | {8{place.escape[p]}};
    end
  end

  // Escape 255 at the target, the literal one byte later
  logic [LINE_BYTES-1:0][7:0] packed_data;

  always_comb begin
    packed_data = '0;
    for (int j = 0; j < LINE_BYTES; j++) begin
      for (int p = 0; p < OFFSETS; p++) begin
        packed_data[j] = packed_data[j] | ({8{place.emit[p] & target_hot[p][j]}} & first_byte[p]);
        if (j > 0) begin
          packed_data[j] = packed_data[j] | ({8{place.escape[p] & target_hot[p][j-1]}} & place.code[p]);
        end
      end
    end
  end

  // Shift to the fill, which is also kept one-hot for this select
  logic [STAGE_BYTES-1:0][7:0] stage_data;

  always_comb begin
    stage_data = '0;
    for (int j = 0; j < STAGE_BYTES; j++) begin
      for (int f = 0; f < LINE_BYTES; f++) begin
        if (j >= f && j - f < LINE_BYTES) begin
          stage_data[j] = stage_data[j] | ({8{fill_hot[f]}} & packed_data[j-f]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line bookkeeping
  // --------------------------------------------------------------------------
  logic [LINE_BYTES-1:0] open_lane;

  assign open_lane = {LINE_BYTES{1'b1}} << fill;

  logic [4:0] end_fill;
  logic       full;
  logic       spill;
  logic       finish_current;
  logic       finish_next;
  logic [3:0] current_hot_next;
  logic [3:0] fill_next;
  logic [3:0] head_hot_next;
  logic       pending_next;
  logic       wrote_partial;
  logic       bytes_added;
  logic       dirty_next;

  // Lanes below the end fill in the current line and the next, found by
  // shifting the window's byte count to the fill rather than by the sum.
  // The room left in the line tells whether it fills.
  logic [LINE_BYTES-1:0]  added_lanes;
  logic [STAGE_BYTES-1:0] end_lanes;

  for (genvar j = 0; j < LINE_BYTES; j++) begin : g_added
    assign added_lanes[j] = sel.prefix[OFFSETS-1] > 5'(j);
  end

  always_comb begin
    end_lanes = {{LINE_BYTES{1'b0}}, ~open_lane};
    for (int j = 0; j < STAGE_BYTES; j++) begin
      for (int f = 0; f < LINE_BYTES; f++) begin
        if (j >= f && j - f < LINE_BYTES) begin
          end_lanes[j] = end_lanes[j] | (fill_hot[f] & added_lanes[j-f]);
        end
      end
    end
  end

  assign end_fill       = 5'(fill) + sel.prefix[OFFSETS-1];
  assign full           = sel.prefix[OFFSETS-1] >= room;
  assign spill          = sel.prefix[OFFSETS-1] > room;
  assign finish_current = sel.valid & (full | sel.col_last);
  assign finish_next    = sel.valid & sel.col_last & spill;

  always_comb begin
    if (finish_next) begin
      current_hot_next = {current_hot[1:0], current_hot[3:2]};
    end else if (finish_current) begin
      current_hot_next = {current_hot[2:0], current_hot[3]};
    end else begin
      current_hot_next = current_hot;
    end
  end

  always_comb begin
    if (!sel.valid) begin
      fill_next = fill;
    end else if (sel.col_last) begin
      fill_next = 4'd0;
    end else begin
      fill_next = end_fill[3:0];
    end
  end

  // Finished lines leave first, then the partial line if it changed. The
  // pending flag is registered and chosen last by the finishing lines, to
  // keep the head compare off the line write.
  assign head_hot_next = pending ? {head_hot[2:0], head_hot[3]} : head_hot;

  always_comb begin
    if (finish_next) begin
      pending_next = ~|(head_hot_next & {current_hot[1:0], current_hot[3:2]});
    end else if (finish_current) begin
      pending_next = ~|(head_hot_next & {current_hot[2:0], current_hot[3]});
    end else begin
      pending_next = ~|(head_hot_next & current_hot);
    end
  end

  assign wrote_partial = ~pending & dirty;
  assign bytes_added   = sel.valid & (sel.prefix[OFFSETS-1] != 5'd0);
  assign dirty_next    = (fill_next != 4'd0) & (bytes_added | (dirty & ~wrote_partial));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= 2'd0;
      head_hot    <= 4'b0001;
      current_hot <= 4'b0001;
      fill        <= 4'd0;
      fill_hot    <= LINE_BYTES'(1);
      room        <= 5'd16;
      pending     <= 1'b0;
      dirty       <= 1'b0;
    end else begin
      head        <= head + 2'(pending);
      head_hot    <= head_hot_next;
      current_hot <= current_hot_next;
      fill        <= fill_next;
      fill_hot    <= LINE_BYTES'(1) << fill_next;
      room        <= 5'd16 - 5'(fill_next);
      pending     <= pending_next;
      dirty       <= dirty_next;
    end
  end

  // --------------------------------------------------------------------------
  // Line slots
  // --------------------------------------------------------------------------
  // Lanes from the fill onwards of the current line take the staged bytes,
  // hit or not, and every lane of the next line does too. Lanes past a
  // line's byte count are cleared on the way out, so no byte hit enters the
  // write enables. The next line is never one that waits for the write, and
  // it is written again in full before it finishes, so the line end stays
  // out of the enables as well.
  for (genvar k = 0; k < ACC_LINES; k++) begin : g_slot
    logic                       low_select;
    logic                       high_select;
    logic                       slot_clk;
    logic [LINE_BYTES-1:0][7:0] data;
    logic [4:0]                 bytes;
    logic [LINE_BYTES-1:0]      keep;
    logic                       last;

    assign low_select  = current_hot[k];
    assign high_select = current_hot[(k+ACC_LINES-1)%ACC_LINES];

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (sel.valid & (low_select | high_select)),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int b = 0; b < LINE_BYTES; b++) begin
        if (low_select && open_lane[b]) begin
          data[b] <= stage_data[b];
        end else if (high_select) begin
          data[b] <= stage_data[LINE_BYTES+b];
        end
      end
    end

    // Byte count and last flag of a line, valid once it has finished
    always_ff @(posedge slot_clk) begin
      if (low_select) begin
        bytes <= full ? 5'd16 : end_fill;
        keep  <= end_lanes[LINE_BYTES-1:0];
        last  <= sel.col_last & ~spill;
      end else if (high_select) begin
        bytes <= {1'b0, end_fill[3:0]};
        keep  <= end_lanes[STAGE_BYTES-1:LINE_BYTES];
        last  <= 1'b1;
      end
    end

    assign slot_data[k]  = data;
    assign slot_bytes[k] = bytes;
    assign slot_keep[k]  = keep;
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

  // The head is also kept one-hot, so the line select is a flat AND-OR
  logic [LINE_BYTES-1:0]      head_data_keep;
  logic [LINE_BYTES-1:0][7:0] head_data;

  always_comb begin
    head_data      = '0;
    head_data_keep = '0;
    for (int k = 0; k < ACC_LINES; k++) begin
      head_data      = head_data | (slot_data[k] & {(8*LINE_BYTES){head_hot[k]}});
      head_data_keep = head_data_keep | (slot_keep[k] & {LINE_BYTES{head_hot[k]}});
    end
  end

  for (genvar b = 0; b < LINE_BYTES; b++) begin : g_lane
    assign line_data[b] = head_data[b] & {8{pending ? head_data_keep[b] : ~open_lane[b]}};
  end

endmodule

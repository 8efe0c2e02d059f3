// ============================================================================
// sce_len_scanner.sv
// String ends and length limits of each window
// ============================================================================

module sce_len_scanner
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Oldest string length
  input  logic         head_valid,
  input  logic [30:0]  head_length,
  input  logic         head_last,
  input  logic         head_short,
  input  logic [27:0]  head_beats_less,
  input  logic         head_select,
  input  logic [5:0]   head_low_held,
  input  logic [5:0]   head_low_input,
  input  logic         head_zero,
  input  logic         queue_long,
  output logic         take,

  // Zero-length strings ahead of each string end
  output logic                run_push,
  output logic [RUN_BITS-1:0] run_count,
  output logic                zero_taken,
  output logic                zeros_held,

  // Next window and its string ends
  output next_window_t offer,
  output logic [3:0]   offer_count,
  output logic         offer_long,
  output ends_t        offer_ends,
  input  logic         issue,

  // Scan progress
  output logic [2:0]   scanned_ahead,
  output logic         scanning,
  output logic         keeping_pace
);

  // --------------------------------------------------------------------------
  // Window being scanned
  // --------------------------------------------------------------------------
  logic [3:0]              position;
  logic                    first;
  logic [OFFSETS-1:0][2:0] list;
  logic [2:0]              list_head;
  logic [OFFSETS-1:1][2:0] list_tail;
  logic [3:0]              list_count;
  logic [OFFSETS:1]        mask;
  logic                    long_first;
  logic [OFFSETS-1:0]      list_zeros;
  logic                    list_zero_head;
  logic [OFFSETS-1:1]      list_zero_tail;

  // End of a string that lies beyond the window being scanned
  logic                    pend_valid;
  logic [30:0]             pend_distance;
  logic                    pend_last;
  logic                    pend_long;

  // --------------------------------------------------------------------------
  // Next string end, relative to the window being scanned
  // --------------------------------------------------------------------------
  logic [4:0]  sum_low;
  logic [4:0]  sum_held;
  logic [4:0]  sum_input;
  logic        head_in_window;
  logic        head_next_window;
  logic        pend_near;
  logic        end_last;
  logic        end_long;
  logic        in_window;
  logic        next_window;
  logic [3:0]  end_position;
  logic [2:0]  end_beyond;
  logic [4:0]  end_clip;
  logic [30:0] distance_next;
  logic [3:0]  beat_sum;

  // The distance less one window is the length's whole beats, less one unless
  // the position carries into them, over the sum of the low three bits
  assign beat_sum  = {1'b0, position[2:0]} + {1'b0, head_length[2:0]};

  // Both queue heads are summed and compared before the select, which comes
  // from a flop and would otherwise lead the scan loop's longest path
  assign sum_held         = 5'(position) + head_low_held[4:0];
  assign sum_input        = 5'(position) + head_low_input[4:0];
  assign sum_low          = head_select ? sum_held : sum_input;
  assign pend_near = pend_distance[30:4] == '0;

  // Each borrow is its own reduction of the bits below, which keeps synthesis
  // from rippling it through the whole distance
  logic [27:0] pend_beats_less;

  always_comb begin
    for (int index = 0; index < 28; index++) begin
      logic [27:0] below;
      below                  = (28'(1) << index) - 1'b1;
      pend_beats_less[index] = pend_distance[index+3] ^ ~(|(pend_distance[30:3] & below));
    end
  end

  // The step decisions compare each head's low bits with constants picked by
  // the position, so they do not wait on the carry of the sums above
  logic held_in_window;
  logic held_next_window;
  logic held_at_start;
  logic held_at_close;
  logic input_in_window;
  logic input_next_window;
  logic input_at_start;
  logic input_at_close;
  logic head_at_start;
  logic head_at_close;

  always_comb begin
    held_in_window    = 1'b0;
    held_next_window  = 1'b0;
    held_at_start     = 1'b0;
    held_at_close     = 1'b0;
    input_in_window   = 1'b0;
    input_next_window = 1'b0;
    input_at_start    = 1'b0;
    input_at_close    = 1'b0;
    for (int start = 0; start < 16; start++) begin
      if (position == 4'(start)) begin
        held_in_window    = (start <= 8) & ({1'b0, head_low_held[4:0]} <= 6'(8 - start));
        held_next_window  = {1'b0, head_low_held[4:0]} < 6'(16 - start);
        held_at_start     = head_low_held[3:0] == 4'(16 - start);
        held_at_close     = head_low_held[3:0] == 4'(24 - start);
        input_in_window   = (start <= 8) & ({1'b0, head_low_input[4:0]} <= 6'(8 - start));
        input_next_window = {1'b0, head_low_input[4:0]} < 6'(16 - start);
        input_at_start    = head_low_input[3:0] == 4'(16 - start);
        input_at_close    = head_low_input[3:0] == 4'(24 - start);
      end
    end
  end

  assign head_in_window   = head_select ? head_low_held[5] & held_in_window : head_low_input[5] & input_in_window;
  assign head_next_window = head_select ? head_low_held[5] & held_next_window : head_low_input[5] & input_next_window;
  assign head_at_start    = head_select ? held_at_start : input_at_start;
  assign head_at_close    = head_select ? held_at_close : input_at_close;

  always_comb begin
    if (pend_valid) begin
      end_last      = pend_last;
      end_long      = pend_long;
      in_window     = pend_near & (pend_distance[3:0] <= 4'd8);
      next_window   = pend_near;
      end_position  = pend_distance[3:0];
      end_beyond    = pend_distance[2:0];
      end_clip      = pend_near ? {1'b0, pend_distance[3:0]} : 5'd16;
      distance_next = {pend_beats_less, pend_distance[2:0]};
    end else begin
      end_last      = head_last;
      end_long      = ~head_short;
      in_window     = head_in_window;
      next_window   = head_next_window;
      end_position  = sum_low[3:0];
      end_beyond    = sum_low[2:0];
      end_clip      = next_window ? sum_low[4:0] : 5'd16;
      distance_next = {beat_sum[3] ? head_length[30:3] : head_beats_less, beat_sum[2:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Step decisions
  // --------------------------------------------------------------------------
  logic have;
  logic zero_step;
  logic place_here;
  logic place_next;
  logic skip;
  logic at_start;
  logic close_here;
  logic emit;
  logic record_full;
  logic advance;

  // A zero-length string other than a column's last is only counted, and the
  // next string end carries the count. Its end lies at the scan position, so
  // it never closes a window.
  assign have       = pend_valid | head_valid;
  assign zero_step  = ~pend_valid & head_zero & ~head_last;
  assign place_here = have & in_window & ~zero_step;
  assign place_next = have & ~in_window & next_window & ~end_last;
  assign skip       = have & ~in_window & ~place_next;

  assign at_start   = pend_valid ? (pend_distance[3:0] == 4'd0) : head_at_start;
  assign close_here = (pend_valid ? (pend_distance[3:0] == 4'd8) : head_at_close) | end_last;

  // Stall on registered state alone
  assign emit    = (place_here & close_here) | place_next | skip;
  assign advance = have & ~record_full;
  assign take    = advance & ~pend_valid;

  // --------------------------------------------------------------------------
  // Record of the window being closed
  // --------------------------------------------------------------------------
  record_t                 record;
  logic [OFFSETS-1:0][3:0] list_added;
  logic [OFFSETS-1:0]      zeros_added;
  logic [OFFSETS:1]        mask_added;
  logic [OFFSETS:1]        mask_beyond;
  logic                    long_added;

  // A stored end is never at position 8, which closes the window. Only
  // positions 1 to 8 hold an end of a string of 1 byte or more, so a window
  // never has more than eight ends.
  always_comb begin
    for (int slot = 0; slot < OFFSETS; slot++) begin
      list_added[slot] = {1'b0, list[slot]};
    end
    list_added[list_count[2:0]]  = end_position;
    zeros_added                  = list_zeros;
    zeros_added[list_count[2:0]] = zeros_held;
    mask_added  = mask;
    mask_beyond = '0;
    for (int slot = 1; slot <= OFFSETS; slot++) begin
      if (end_position == 4'(slot)) begin
        mask_added[slot] = 1'b1;
      end
      if ({1'b0, end_beyond} == 4'(slot)) begin
        mask_beyond[slot] = 1'b1;
      end
    end
    long_added = (list_count == 4'd0) ? end_long : long_first;
  end

  always_comb begin
    record               = '0;
    record.first         = first;
    record.long_first    = long_first;
    record.count         = list_count;
    record.position      = list_added;
    record.zeros         = zeros_added;
    record.mask          = mask;
    record.next_end      = end_clip;
    if (place_here) begin
      if (at_start & ~first) begin
        // The column's last string, empty, after a string that ended on the
        // beat boundary. Its position counts from the window before.
        record.ends_only = 1'b1;
        record.col_last  = end_last;
        record.count     = list_count + 4'd1;
        record.position  = {OFFSETS{4'(BEAT_BYTES)}};
      end else begin
        record.col_last      = end_last;
        record.long_first    = long_added;
        record.count         = list_count + 4'd1;
        record.mask          = mask_added;
        record.last_position = end_position;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scan state
  // --------------------------------------------------------------------------
  logic list_clk;
  logic pend_clk;

  // A slot at or above the count holds nothing yet, so the free slot takes
  // the candidate end every cycle and the count alone decides whether it
  // was kept. This keeps the late step decision off the gate's enable.
  sce_clock_gate u_gate_list (
    .clk       (clk),
    .enable    (list_count != 4'd0),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (list_clk)
  );

  always_ff @(posedge clk) begin
    if ((list_count == 4'd0) | (advance & place_next)) begin
      list_head      <= end_position[2:0];
      list_zero_head <= zeros_held;
    end
  end

  always_ff @(posedge list_clk) begin
    for (int slot = 1; slot < OFFSETS; slot++) begin
      if (list_count == 4'(slot)) begin
        list_tail[slot]      <= end_position[2:0];
        list_zero_tail[slot] <= zeros_held;
      end
    end
  end

  assign list       = {list_tail, list_head};
  assign list_zeros = {list_zero_tail, list_zero_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= '0;
      first      <= 1'b1;
      list_count <= '0;
      mask       <= '0;
      long_first <= 1'b0;
      pend_valid <= 1'b0;
    end else if (advance & ~zero_step) begin
      pend_valid <= skip;
      if (place_here & ~close_here) begin
        position   <= end_position;
        list_count <= list_count + 4'd1;
        mask       <= mask_added;
        long_first <= long_added;
      end else if (place_next) begin
        position   <= {1'b0, end_beyond};
        first      <= 1'b0;
        list_count <= 4'd1;
        mask       <= mask_beyond;
        long_first <= end_long;
      end else begin
        position   <= '0;
        first      <= place_here & end_last;
        list_count <= '0;
        mask       <= '0;
        long_first <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Zero-length strings
  // --------------------------------------------------------------------------
  // The count restarts at the first zero-length string after a string end, so
  // it needs no clear. Each count goes to the length path when the next end
  // is placed, in string order.
  logic [RUN_BITS-1:0] zeros;

  always_ff @(posedge clk) begin
    if (advance & zero_step) begin
      zeros <= zeros_held ? zeros + 1'b1 : RUN_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeros_held <= 1'b0;
      zero_taken <= 1'b0;
    end else begin
      if (advance & zero_step) begin
        zeros_held <= 1'b1;
      end else if (advance & (place_here | place_next)) begin
        zeros_held <= 1'b0;
      end
      zero_taken <= advance & zero_step;
    end
  end

  assign run_push  = advance & (place_here | place_next) & zeros_held;
  assign run_count = zeros;

  sce_clock_gate u_gate_pend (
    .clk       (clk),
    .enable    (advance & skip),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_distance <= distance_next;
    pend_last     <= end_last;
    pend_long     <= end_long;
  end

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------
  record_t                 records [RECORD_DEPTH];
  logic [RECORD_DEPTH-1:0] record_valid;
  logic [RECORD_DEPTH-1:0] record_kept;
  logic [RECORD_DEPTH-1:0] record_next;
  logic                    record_pop;
  logic                    record_push;
  logic                    ends_full;
  record_t                 head;

  assign head        = records[0];
  assign record_full = record_valid[RECORD_DEPTH-1] | ends_full;
  assign record_pop  = issue;
  assign record_push = advance & emit;
  assign record_kept = record_pop ? {1'b0, record_valid[RECORD_DEPTH-1:1]} : record_valid;
  assign record_next = record_push ? {record_kept[RECORD_DEPTH-2:0], 1'b1} : record_kept;

  // As in the beat queue, loads are worked out for both outcomes of the issue
  for (genvar slot = 0; slot < RECORD_DEPTH; slot++) begin : g_record
    logic    load;
    logic    load_pop;
    logic    load_hold;
    logic    gated_clk;
    record_t source;
    record_t value;

    if (slot == RECORD_DEPTH - 1) begin : g_tail
      assign load_pop  = record_push & record_valid[slot];
      assign load_hold = record_push & ~record_valid[slot] & record_valid[slot-1];
      assign source    = record;
    end else begin : g_body
      assign load_pop  = record_valid[slot+1] | (record_push & record_valid[slot]);
      if (slot == 0) begin : g_first
        assign load_hold = record_push & ~record_valid[slot];
      end else begin : g_middle
        assign load_hold = record_push & ~record_valid[slot] & record_valid[slot-1];
      end
      assign source = (record_pop & record_valid[slot+1]) ? records[slot+1] : record;
    end

    assign load = record_pop ? load_pop : load_hold;

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= source;
    end

    assign records[slot] = value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid[slot] <= 1'b0;
      end else begin
        record_valid[slot] <= record_next[slot];
      end
    end
  end

  // The queue stops taking windows once they hold more than 16 ends, so that
  // the windows queued ahead of their beats take at most 24 entries of length
  // credit when they issue back to back, and none of them waits for credit.
  // The count is kept in a register to keep the sum off the step decision.
  logic [5:0] ends_queued;
  logic [5:0] ends_added;

  assign ends_added = record_push ? 6'(record.count) : 6'd0;
  assign ends_full  = ends_queued > 6'(LEN_FIFO - 2 * OFFSETS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_queued <= '0;
    end else if (record_pop) begin
      ends_queued <= ends_queued - 6'(head.count) + ends_added;
    end else begin
      ends_queued <= ends_queued + ends_added;
    end
  end

  // --------------------------------------------------------------------------
  // Scan progress for the window former
  // --------------------------------------------------------------------------
  // Windows with bytes at the head of the queue. The count stops before an
  // ends-only record, which delays the windows behind it. Registered state
  // only.
  logic [RECORD_DEPTH:0] plain;
  logic                  stopped;

  always_comb begin
    plain[0]      = 1'b1;
    scanned_ahead = '0;
    stopped       = 1'b0;
    for (int slot = 0; slot < RECORD_DEPTH; slot++) begin
      plain[slot+1] = plain[slot] & record_valid[slot] & ~records[slot].ends_only;
      if (plain[slot] & record_valid[slot]) begin
        stopped = stopped | ~plain[slot+1];
        if (!records[slot].ends_only) begin
          scanned_ahead = scanned_ahead + 3'd1;
        end
      end
    end
  end

  // More windows will join the count without a window issue, and with only
  // strings of 8 bytes or more ahead each step adds one
  assign scanning     = have & ~stopped;
  assign keeping_pace = have & queue_long & ~stopped;

  // --------------------------------------------------------------------------
  // Offer to the window former
  // --------------------------------------------------------------------------
  logic [OFFSETS-1:0][3:0] limit;

  // Longest match at each offset: up to the next string end, or to the end
  // of the column's bytes after its last string
  always_comb begin
    for (int index = 0; index < OFFSETS; index++) begin
      logic       found;
      logic [3:0] nearest;
      logic [4:0] reach;
      found   = 1'b0;
      nearest = '0;
      for (int slot = OFFSETS; slot > index; slot--) begin
        if (head.mask[slot]) begin
          found   = 1'b1;
          nearest = 4'(slot);
        end
      end
      reach = head.next_end - 5'(index);
      if (found) begin
        limit[index] = nearest - 4'(index);
      end else if (head.col_last) begin
        limit[index] = '0;
      end else if (reach > 5'(MAX_SYMBOL)) begin
        limit[index] = 4'(MAX_SYMBOL);
      end else begin
        limit[index] = reach[3:0];
      end
    end
  end

  always_comb begin
    offer               = '0;
    offer.bytes_ready   = record_valid[0] & ~head.ends_only;
    offer.ends_ready    = record_valid[0] & head.ends_only;
    offer.closes        = head.col_last;
    offer.needs_tlast   = head.ends_only & head.col_last;
    offer.first         = head.first;
    offer.col_last      = head.col_last;
    offer.at_end        = head.mask[OFFSETS];
    offer.last_position = head.last_position;
    offer.limit         = limit;
  end

  assign offer_count = head.count;
  assign offer_long  = head.long_first;

  always_comb begin
    offer_ends            = '0;
    offer_ends.valid      = 1'b1;
    offer_ends.ends_only  = head.ends_only;
    offer_ends.col_last   = offer.closes;
    offer_ends.long_first = offer_long;
    offer_ends.count      = offer_count;
    offer_ends.zeros      = head.zeros;
    offer_ends.position   = head.position;
  end

endmodule

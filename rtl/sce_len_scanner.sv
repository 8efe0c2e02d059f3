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
  input  logic         queue_long,
  output logic         take,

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

  // Bit 1 alone marks the drain
  typedef enum logic [1:0] {
    SPARE_IDLE  = 2'b00,
    SPARE_HELD  = 2'b01,
    SPARE_DRAIN = 2'b10
  } spare_state_t;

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
  logic                    spare_used;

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
  spare_state_t spare_state;
  logic         have;
  logic         place_here;
  logic         place_next;
  logic         skip;
  logic         at_start;
  logic         into_list;
  logic         spare_free;
  logic         chunk_full;
  logic         close_here;
  logic         emit;
  logic         record_full;
  logic         stall;
  logic         advance;
  logic         closes_window;

  assign have       = pend_valid | head_valid;
  assign place_here = have & in_window;
  assign place_next = have & ~in_window & next_window & ~end_last;
  assign skip       = have & ~in_window & ~place_next;

  // Zero-length strings at a window's start are sent ahead in ends-only windows
  assign at_start   = pend_valid ? (pend_distance[3:0] == 4'd0) : head_at_start;
  assign into_list  = ~list_count[3];
  assign spare_free = spare_state == SPARE_IDLE;
  assign chunk_full = at_start & (list_count == 4'd7) & ~end_last;
  assign close_here = (pend_valid ? (pend_distance[3:0] == 4'd8) : head_at_close) | end_last;

  // Stall on registered state alone: a full record queue, or a full list while
  // the spare counts still belong to an earlier window
  assign emit          = (place_here & (close_here | chunk_full)) | place_next | skip;
  assign stall         = record_full | (~into_list & ~spare_free);
  assign advance       = have & ~stall;
  assign take          = advance & ~pend_valid;
  assign closes_window = advance & ((place_here & close_here) | place_next | skip);

  // --------------------------------------------------------------------------
  // Record of the window being closed
  // --------------------------------------------------------------------------
  record_t                 record;
  logic [OFFSETS-1:0][3:0] list_added;
  logic [OFFSETS:1]        mask_added;
  logic [OFFSETS:1]        mask_beyond;
  logic                    long_added;

  // A stored end is never at position 8, which closes the window
  always_comb begin
    for (int slot = 0; slot < OFFSETS; slot++) begin
      list_added[slot] = {1'b0, list[slot]};
    end
    if (into_list) begin
      list_added[list_count[2:0]] = end_position;
    end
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
    record.overflow      = spare_used;
    record.long_first    = long_first;
    record.count         = list_count;
    record.position      = list_added;
    record.mask          = mask;
    record.next_end      = end_clip;
    if (place_here) begin
      if (at_start & (chunk_full | ~first)) begin
        // Zero-length strings at the window's start: eight of them, or the
        // column's last ones after a string that ended on the beat boundary.
        // Their position counts from the window before, where they end.
        record.ends_only = 1'b1;
        record.col_last  = end_last;
        record.count     = list_count + 4'd1;
        record.position  = {OFFSETS{4'(BEAT_BYTES)}};
      end else begin
        record.col_last      = end_last;
        record.overflow      = spare_used | ~into_list;
        record.long_first    = long_added;
        record.count         = list_count + 4'(into_list);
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
      list_head <= end_position[2:0];
    end
  end

  always_ff @(posedge list_clk) begin
    for (int slot = 1; slot < OFFSETS; slot++) begin
      if (list_count == 4'(slot)) begin
        list_tail[slot] <= end_position[2:0];
      end
    end
  end

  assign list = {list_tail, list_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= '0;
      first      <= 1'b1;
      list_count <= '0;
      mask       <= '0;
      long_first <= 1'b0;
      spare_used <= 1'b0;
      pend_valid <= 1'b0;
    end else if (advance) begin
      pend_valid <= skip;
      if (place_here & chunk_full) begin
        list_count <= '0;
      end else if (place_here & ~close_here) begin
        position   <= end_position;
        list_count <= list_count + 4'(into_list);
        mask       <= mask_added;
        long_first <= long_added;
        spare_used <= spare_used | ~into_list;
      end else if (place_next) begin
        position   <= {1'b0, end_beyond};
        first      <= 1'b0;
        list_count <= 4'd1;
        mask       <= mask_beyond;
        long_first <= end_long;
        spare_used <= 1'b0;
      end else begin
        position   <= '0;
        first      <= place_here & end_last;
        list_count <= '0;
        mask       <= '0;
        long_first <= 1'b0;
        spare_used <= 1'b0;
      end
    end
  end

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
  logic                    draining;
  logic                    record_pop;
  logic                    record_push;
  logic                    ends_full;
  record_t                 head;

  assign head        = records[0];
  assign record_full = record_valid[RECORD_DEPTH-1] | ends_full;
  assign record_pop  = issue & ~draining;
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
  // Windows with bytes at the head of the queue. The count stops after a
  // window with spare ends and before an ends-only record, since either one
  // delays the windows behind it, and it is zero during a drain. Registered
  // state only.
  logic [RECORD_DEPTH:0] plain;
  logic                  stopped;

  always_comb begin
    plain[0]      = 1'b1;
    scanned_ahead = '0;
    stopped       = 1'b0;
    for (int slot = 0; slot < RECORD_DEPTH; slot++) begin
      plain[slot+1] = plain[slot] & record_valid[slot] & ~records[slot].ends_only & ~records[slot].overflow;
      if (plain[slot] & record_valid[slot]) begin
        stopped = stopped | ~plain[slot+1];
        if (!records[slot].ends_only) begin
          scanned_ahead = scanned_ahead + 3'd1;
        end
      end
    end
    if (draining) begin
      scanned_ahead = '0;
    end
  end

  // More windows will join the count without a window issue, and with only
  // strings of 8 bytes or more ahead each step adds one
  assign scanning     = draining | (have & ~stopped);
  assign keeping_pace = have & queue_long & ~stopped & ~draining;

  // --------------------------------------------------------------------------
  // Spare ends: a window's ends beyond its eighth, counted by position
  // --------------------------------------------------------------------------
  logic [RUN_BITS-1:0]  spare [1:OFFSETS-1];
  logic                 spare_end;
  logic                 spare_col_last;
  logic [OFFSETS:1]     spare_nonzero;
  logic [3:0]           lowest;
  logic [2:0]           lowest_low;
  logic                 lowest_long;
  logic                 lowest_more;
  logic [3:0]           chunk_position;
  logic [3:0]           chunk_count;
  logic                 chunk_last;
  logic                 chunk_stale;
  logic                 spare_add;
  logic                 spare_take;

  assign draining   = spare_state[1];
  assign spare_add  = advance & place_here & ~into_list;
  assign spare_take = issue & draining;

  logic [OFFSETS-1:1]   spare_long;
  logic [OFFSETS-1:1]   spare_more;

  assign spare_nonzero[OFFSETS] = spare_end;

  // Lowest position with spare ends, up to eight of them per window. The
  // choice is registered, so a drained window is followed by a free cycle.
  always_comb begin
    lowest = 4'(OFFSETS);
    for (int slot = OFFSETS - 1; slot >= 1; slot--) begin
      if (spare_nonzero[slot]) begin
        lowest = 4'(slot);
      end
    end
  end

  always_comb begin
    lowest_low  = '0;
    lowest_long = 1'b0;
    lowest_more = 1'b0;
    for (int slot = 1; slot < OFFSETS; slot++) begin
      if (lowest == 4'(slot)) begin
        lowest_low  = spare[slot][2:0];
        lowest_long = spare_long[slot];
        lowest_more = spare_more[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_stale <= 1'b0;
    end else begin
      chunk_stale <= spare_take;
    end
  end

  always_ff @(posedge clk) begin
    chunk_position <= lowest;
    chunk_count    <= (lowest == 4'(OFFSETS)) ? 4'd1 : (lowest_long ? 4'd8 : {1'b0, lowest_low});
    chunk_last     <= ((spare_nonzero >> lowest) == '0) & ~lowest_more;
  end

  for (genvar slot = 1; slot < OFFSETS; slot++) begin : g_spare
    logic                gated_clk;
    logic                add_here;
    logic                take_here;
    logic [RUN_BITS-1:0] run;
    logic                run_nonzero;
    logic                run_long;
    logic                run_more;
    logic                run_full;
    logic                upper_one;
    logic                upper_two;
    logic                upper_three_up;
    logic [RUN_BITS-1:0] below;
    logic [RUN_BITS-1:0] run_up;
    logic [RUN_BITS-4:0] upper_down;

    // Each carry and borrow is its own reduction of the bits below, which
    // keeps synthesis from rippling them through the whole count
    always_comb begin
      for (int index = 0; index < RUN_BITS; index++) begin
        below         = (RUN_BITS'(1) << index) - 1'b1;
        run_up[index] = run[index] ^ (&(run | ~below));
      end
      for (int index = 0; index < RUN_BITS - 3; index++) begin
        below             = (RUN_BITS'(1) << index) - 1'b1;
        upper_down[index] = run[index+3] ^ ~(|({3'd0, run[RUN_BITS-1:3]} & below));
      end
    end

    assign add_here  = spare_add & (end_position == 4'(slot));
    assign take_here = spare_take & (chunk_position == 4'(slot));

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (add_here | take_here),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (gated_clk)
    );

    // Compares on the counter as it stands
    assign run_full       = &run;
    assign upper_one      = run[RUN_BITS-1:3] == (RUN_BITS-3)'(1);
    assign upper_two      = run[RUN_BITS-1:3] == (RUN_BITS-3)'(2);
    assign upper_three_up = (run[RUN_BITS-1:5] != '0) | (run[4:3] == 2'd3);

    // The flags are worked out from the counter before its step and kept
    // beside it, so neither the step nor the drain waits on a wide compare.
    // They stand for a nonzero count, above seven and above eight. Ends are
    // added only while no window drains, so the registered drain state picks
    // the step and the late issue reaches the clock gate alone.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        run         <= '0;
        run_nonzero <= 1'b0;
        run_long    <= 1'b0;
        run_more    <= 1'b0;
      end else if (draining) begin
        run         <= run_long ? {upper_down, run[2:0]} : '0;
        run_nonzero <= run_long & ~(upper_one & (run[2:0] == 3'd0));
        run_long    <= run_long & ~upper_one;
        run_more    <= upper_three_up | (upper_two & (run[2:0] != 3'd0));
      end else begin
        run         <= run_up;
        run_nonzero <= ~run_full;
        run_long    <= (run_long | (run[2:0] == 3'd7)) & ~run_full;
        run_more    <= run_long & ~run_full;
      end
    end

    assign spare[slot]         = run;
    assign spare_long[slot]    = run_long;
    assign spare_more[slot]    = run_more;
    assign spare_nonzero[slot] = run_nonzero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_state    <= SPARE_IDLE;
      spare_end      <= 1'b0;
      spare_col_last <= 1'b0;
    end else begin
      if (spare_add & (end_position == 4'(OFFSETS))) begin
        spare_end <= 1'b1;
      end else if (spare_take & (chunk_position == 4'(OFFSETS))) begin
        spare_end <= 1'b0;
      end
      case (spare_state)
        SPARE_IDLE: begin
          if (closes_window & (spare_used | spare_add)) begin
            spare_state    <= SPARE_HELD;
            spare_col_last <= place_here & end_last;
          end
        end
        SPARE_HELD: begin
          if (record_pop & head.overflow) begin
            spare_state <= SPARE_DRAIN;
          end
        end
        default: begin
          if (spare_take & chunk_last) begin
            spare_state <= SPARE_IDLE;
          end
        end
      endcase
    end
  end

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
    offer.bytes_ready   = record_valid[0] & ~head.ends_only & ~draining;
    offer.ends_ready    = (draining & ~chunk_stale) | (~draining & record_valid[0] & head.ends_only);
    offer.closes        = draining ? (chunk_last & spare_col_last) : (head.col_last & ~head.overflow);
    offer.needs_tlast   = ~draining & head.ends_only & head.col_last;
    offer.first         = head.first;
    offer.col_last      = head.col_last;
    offer.at_end        = head.mask[OFFSETS];
    offer.last_position = head.last_position;
    offer.limit         = limit;
  end

  assign offer_count = draining ? chunk_count : head.count;
  assign offer_long  = ~draining & head.long_first;

  always_comb begin
    offer_ends            = '0;
    offer_ends.valid      = 1'b1;
    offer_ends.ends_only  = draining | head.ends_only;
    offer_ends.col_last   = offer.closes;
    offer_ends.long_first = offer_long;
    offer_ends.count      = offer_count;
    offer_ends.position   = draining ? {OFFSETS{chunk_position}} : head.position;
  end

endmodule

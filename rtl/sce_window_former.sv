// ============================================================================
// sce_window_former.sv
// Input beats, window forming and window issue
// ============================================================================

module sce_window_former
  import sce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // String bytes
  input  logic [8*BEAT_BYTES-1:0] s_str_tdata,
  input  logic [BEAT_BYTES-1:0]   s_str_tkeep,
  input  logic                    s_str_tlast,
  input  logic                    s_str_tvalid,
  output logic                    s_str_tready,

  // Issue conditions
  input  logic                    enable,
  input  logic                    out_credit_ok,
  input  logic                    dp_busy,
  input  next_window_t            next,
  input  logic [2:0]              scanned_ahead,
  input  logic                    scanning,
  input  logic                    keeping_pace,
  output logic                    issue,

  // Status and counts
  output logic                    len_error,
  output logic                    idle,
  output logic                    beat_taken,
  output logic [3:0]              beat_bytes,
  output logic                    column_done,

  // Window at E2
  output window_t                 win
);

  typedef struct packed {
    logic [8*BEAT_BYTES-1:0] data;
    logic [3:0]              count;
    logic                    last;
    logic                    granted;
  } beat_t;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic [8*BEAT_BYTES-1:0] in_data;
  logic [BEAT_BYTES-1:0]   in_keep;
  logic                    in_last;
  logic                    in_tvalid;
  logic                    in_ready_seen;
  logic                    in_enable;
  logic                    column_start;
  logic                    ready;
  logic                    in_valid;
  beat_t                   in_beat;

  always_ff @(posedge clk) begin
    in_data <= s_str_tdata;
    in_keep <= s_str_tkeep;
    in_last <= s_str_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tvalid     <= 1'b0;
      in_ready_seen <= 1'b0;
      in_enable     <= 1'b0;
    end else begin
      in_tvalid     <= s_str_tvalid;
      in_ready_seen <= ready;
      in_enable     <= enable;
    end
  end

  // Valid bytes of the beat, which are the low lanes, so the count is the
  // place of the mask's top edge rather than a sum
  always_comb begin
    in_beat.count = in_keep[BEAT_BYTES-1] ? 4'(BEAT_BYTES) : 4'd0;
    for (int lane = 0; lane < BEAT_BYTES - 1; lane++) begin
      if (in_keep[lane] & ~in_keep[lane+1]) begin
        in_beat.count = 4'(lane + 1);
      end
    end
  end

  assign in_valid     = in_tvalid & in_ready_seen;
  assign in_beat.data = in_data;
  assign in_beat.last = in_last;

  // A column whose first beat is taken while ENABLE is 1 keeps the table of
  // that time, so its first window issues even after ENABLE falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_start <= 1'b1;
    end else if (in_valid) begin
      column_start <= in_last;
    end
  end

  assign in_beat.granted = column_start & in_enable;

  assign s_str_tready = ready;
  assign beat_taken   = in_valid;
  assign beat_bytes   = in_beat.count;

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  beat_t                  held [INPUT_DEPTH];
  logic [INPUT_DEPTH-1:0] held_valid;
  logic [INPUT_DEPTH-1:0] valid_if_pop;
  logic [INPUT_DEPTH-1:0] valid_if_hold;
  logic [INPUT_DEPTH-1:0] valid_next;
  logic                   pop;
  beat_t                  look;
  logic                   look_valid;

  // The valid flags fill from slot 0 up, so they are worked out for both
  // outcomes of the window issue and picked by it
  assign valid_if_pop  = in_valid ? held_valid : {1'b0, held_valid[INPUT_DEPTH-1:1]};
  assign valid_if_hold = in_valid ? {held_valid[INPUT_DEPTH-2:0], 1'b1} : held_valid;
  assign valid_next    = pop ? valid_if_pop : valid_if_hold;

  // Lookahead beat from the queue, else from the input register
  assign look       = held_valid[1] ? held[1] : in_beat;
  assign look_valid = held_valid[1] | in_valid;

  // Each slot's load is worked out for both outcomes of the window issue,
  // which comes late, and then picked by it. The source needs no issue,
  // because the queue is filled from slot 0 up. These banks load through a
  // data enable instead of a clock gate, because the gate's early clock and
  // setup left the issue path too little time to reach its enable.
  for (genvar slot = 0; slot < INPUT_DEPTH; slot++) begin : g_held
    logic  load;
    logic  load_pop;
    logic  load_hold;
    beat_t source;
    beat_t value;

    if (slot == INPUT_DEPTH - 1) begin : g_tail
      assign load_pop  = in_valid & held_valid[slot];
      assign load_hold = in_valid & ~held_valid[slot] & held_valid[slot-1];
      assign source    = in_beat;
    end else begin : g_body
      assign load_pop  = held_valid[slot+1] | (in_valid & held_valid[slot]);
      if (slot == 0) begin : g_first
        assign load_hold = in_valid & ~held_valid[slot];
      end else begin : g_middle
        assign load_hold = in_valid & ~held_valid[slot] & held_valid[slot-1];
      end
      assign source = held_valid[slot+1] ? held[slot+1] : in_beat;
    end

    assign load = pop ? load_pop : load_hold;

    always_ff @(posedge clk) begin
      if (load) begin
        value <= source;
      end
    end

    assign held[slot] = value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[slot] <= 1'b0;
      end else begin
        held_valid[slot] <= valid_next[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beats against scanned windows
  // --------------------------------------------------------------------------
  // A beat is taken once string control has scanned its window, so that it
  // waits at the port rather than in the queue. The ready flop counts as a
  // beat on its way. With only strings of 8 bytes or more ahead the scanner
  // closes a window per cycle, and beats may run up to three windows ahead.
  // With the scanner idle or stopped, one more beat may come in as the
  // lookahead of the last scanned window or as a column's first. No beat is
  // taken while the overflow store drains, since window issue waits for it.
  logic [2:0] beats_kept;
  logic       newest_last;
  logic       window_scanned;

  always_comb begin
    beats_kept = 3'(in_valid);
    for (int slot = 0; slot < INPUT_DEPTH; slot++) begin
      beats_kept = beats_kept + 3'(held_valid[slot]);
    end
  end

  always_comb begin
    newest_last = in_last;
    if (!in_valid) begin
      for (int slot = 0; slot < INPUT_DEPTH; slot++) begin
        if (held_valid[slot]) begin
          newest_last = held[slot].last;
        end
      end
    end
  end

  assign window_scanned = (scanned_ahead > beats_kept + 3'(ready))
                        | (keeping_pace & (scanned_ahead + 3'd2 >= beats_kept + 3'(ready)))
                        | (~scanning & (scanned_ahead == '0) & (beats_kept == '0))
                        | (~scanning & ~ready & (scanned_ahead == beats_kept) & (beats_kept != '0) & ~newest_last);

  // --------------------------------------------------------------------------
  // Window issue
  // --------------------------------------------------------------------------
  logic column_open;
  logic await_length_end;
  logic win_valid;
  logic beats_ok;
  logic common_ok;
  logic bytes_try;
  logic ends_try;
  logic bytes_mismatch;
  logic ends_mismatch;
  logic issue_bytes;
  logic issue_ends;
  logic error_now;
  logic granted_head;
  logic granted_waiting;

  assign beats_ok  = held_valid[0] & (held[0].last | look_valid);
  assign common_ok = out_credit_ok & next.credit_ok & (column_open | enable | granted_head) & ~len_error;
  assign bytes_try = next.bytes_ready & beats_ok & common_ok;
  assign ends_try  = next.ends_ready & common_ok;

  // Column end check: the last length and the tlast beat must meet
  always_comb begin
    if (await_length_end) begin
      bytes_mismatch = 1'b1;
    end else if (next.col_last) begin
      bytes_mismatch = ~held[0].last | (held[0].count != next.last_position);
    end else if (held[0].last) begin
      bytes_mismatch = ~next.at_end | (held[0].count != 4'(BEAT_BYTES));
    end else begin
      bytes_mismatch = 1'b0;
    end
  end

  assign ends_mismatch = next.needs_tlast & ~await_length_end;

  assign issue_bytes = bytes_try & ~bytes_mismatch;
  assign issue_ends  = ends_try & ~ends_mismatch;
  assign issue       = issue_bytes | issue_ends;
  assign error_now   = (bytes_try & bytes_mismatch) | (ends_try & ends_mismatch) | (await_length_end & next.bytes_ready);
  assign pop         = issue_bytes;
  assign column_done = issue & next.closes;

  // Granted columns that have not opened yet
  always_comb begin
    granted_waiting = in_valid & in_beat.granted;
    for (int slot = 0; slot < INPUT_DEPTH; slot++) begin
      granted_waiting = granted_waiting | (held_valid[slot] & held[slot].granted);
    end
  end

  assign granted_head = held_valid[0] & held[0].granted;

  // A tlast beat whose window ends a string at its last byte may be followed
  // by zero-length strings, which wait for the column's last length. Any
  // later window with bytes is then a mismatch, found without waiting for
  // a beat of the next column.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_open      <= 1'b0;
      await_length_end <= 1'b0;
      len_error        <= 1'b0;
      ready            <= 1'b0;
      idle             <= 1'b0;
    end else begin
      column_open      <= (column_open | issue) & ~column_done;
      await_length_end <= (await_length_end | (issue_bytes & held[0].last & ~next.col_last))
                        & ~(issue_ends & next.needs_tlast);
      len_error        <= len_error | error_now;
      ready            <= ~(len_error | error_now) & ~(ready ? valid_next[INPUT_DEPTH-2] : valid_next[INPUT_DEPTH-1])
                        & window_scanned & ~next.store_drain;
      idle             <= ~enable & ~column_open & ~granted_waiting & ~win_valid & ~dp_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Window register (E2)
  // --------------------------------------------------------------------------
  logic                         win_clk;
  logic                         end_here;
  logic                         end_ahead;
  logic [3:0]                   end_position;
  logic                         win_first;
  logic                         win_ends_only;
  logic                         win_col_end;
  logic [3:0]                   win_col_end_pos;
  logic [OFFSETS-1:0][3:0]      win_limit;
  logic [WINDOW_BYTES-1:0][7:0] win_bytes;

  // Column end in the window, or in the lookahead beat when it is the last
  assign end_here     = held[0].last;
  assign end_ahead    = look.last & ~look.count[3];
  assign end_position = end_here ? held[0].count : 4'(BEAT_BYTES) + look.count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= issue;
    end
  end

  sce_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (win_clk)
  );

  always_ff @(posedge win_clk) begin
    win_first       <= issue_bytes & next.first;
    win_ends_only   <= ~issue_bytes;
    win_col_end     <= issue_bytes & (end_here | end_ahead);
    win_col_end_pos <= end_position;
    win_limit       <= issue_bytes ? next.limit : '0;
    for (int index = 0; index < BEAT_BYTES; index++) begin
      win_bytes[index] <= held[0].data[8*index +: 8];
    end
    for (int index = BEAT_BYTES; index < WINDOW_BYTES; index++) begin
      win_bytes[index] <= look.data[8*(index-BEAT_BYTES) +: 8];
    end
  end

  assign win.valid       = win_valid;
  assign win.first       = win_first;
  assign win.ends_only   = win_ends_only;
  assign win.col_end     = win_col_end;
  assign win.col_end_pos = win_col_end_pos;
  assign win.limit       = win_limit;
  assign win.bytes       = win_bytes;

endmodule

// ============================================================================
// sce_len_path.sv
// Compressed string lengths from the select stage
// ============================================================================

module sce_len_path
  import sce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Window issue
  input  logic        issue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ends_t       offer_ends,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  offer_count,
  input  logic        offer_long,
  input  logic        store_hold,
  output logic        credit_ok,

  // Zero-length strings ahead of string ends
  input  logic                run_push,
  input  logic [RUN_BITS-1:0] run_count,
  input  logic                zero_taken,
  output logic                zeros_queued,
  output logic                entry_popped,
  output logic                wide_released,

  // Select stage result at E8
  /* verilator lint_off UNUSEDSIGNAL */
  input  select_t     sel,
  /* verilator lint_on UNUSEDSIGNAL */

  // Oldest compressed length, registered
  output logic        head_valid,
  output logic [30:0] head_length,
  output logic        head_last,
  output logic        fifo_tight,
  input  logic        head_exit,

  // Counts
  output logic [3:0]  strings_added,
  output logic [4:0]  bytes_out_added
);

  localparam int FIFO_BITS = $clog2(LEN_FIFO);
  localparam int WIDE_BITS = $clog2(WIDE_DEPTH);

  typedef struct packed {
    logic                  last;
    logic                  wide;
    logic                  zeros;
    logic [SHORT_BITS-1:0] length;
  } entry_t;

  // --------------------------------------------------------------------------
  // String ends from E2 to E8
  // --------------------------------------------------------------------------
  logic [SELECT_DEPTH:0] stage_valid;
  ends_t                 stage [SELECT_DEPTH+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SELECT_DEPTH-1:0], issue};
    end
  end

  for (genvar depth = 0; depth <= SELECT_DEPTH; depth++) begin : g_stage
    logic  gated_clk;
    logic  load;
    ends_t source;
    ends_t value;

    if (depth == 0) begin : g_issue
      always_comb begin
        source               = offer_ends;
        source.last_position = offer_ends.position[offer_ends.count[2:0] - 3'd1];
      end

      assign load = issue;
    end else begin : g_delay
      assign load   = stage_valid[depth-1];
      assign source = stage[depth-1];
    end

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

    always_comb begin
      stage[depth]       = value;
      stage[depth].valid = stage_valid[depth];
    end
  end

  // --------------------------------------------------------------------------
  // Lengths at E8
  // --------------------------------------------------------------------------
  ends_t                              ends;
  logic [OFFSETS-1:0][4:0]            prefix;
  logic [OFFSETS-1:0][4:0]            saved_prefix;
  logic [3:0]                         saved_end;
  logic [30:0]                        carried;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]                    carried_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:1][7:0]                    carried_successor;
  logic [2:1]                         carried_full;
  logic [2:0]                         carried_carry;
  logic [8:0]                         carried_sum;
  logic [30:0]                        first_base;
  logic [4:0]                         first_delta;
  logic [OFFSETS-1:0][4:0]            at_end;
  logic [4:0]                         before_first;
  logic [4:0]                         window_total;
  logic [4:0]                         after_last;
  logic [SHORT_BITS-1:0]              first_length;
  logic [OFFSETS-1:0][SHORT_BITS-1:0] lengths;
  logic                               e8_clk;
  logic                               no_end;

  // An ends-only window has no bytes of its own: its ends lie in the bytes of
  // the last window with bytes, whose prefix sums are kept
  assign ends   = stage[SELECT_DEPTH];
  assign prefix = ends.ends_only ? saved_prefix : sel.prefix;

  // Code bytes emitted before a position of the window
  function automatic logic [4:0] emitted_before(input logic [OFFSETS-1:0][4:0] sums, input logic [3:0] place);
    logic [4:0] total;
    total = '0;
    for (int index = 1; index <= OFFSETS; index++) begin
      if (place == 4'(index)) begin
        total = sums[index-1];
      end
    end
    return total;
  endfunction

  always_comb begin
    for (int slot = 0; slot < OFFSETS; slot++) begin
      at_end[slot] = emitted_before(prefix, ends.position[slot]);
    end
  end

  // The first end of a window with bytes adds the bytes carried from earlier
  // windows, that of an ends-only window counts from the last end before it
  assign before_first = ends.ends_only ? emitted_before(prefix, saved_end) : 5'd0;
  assign window_total = prefix[OFFSETS-1];
  assign first_base   = ends.ends_only ? 31'd0 : carried;
  assign first_delta  = at_end[0] - before_first;
  assign first_length = first_base[SHORT_BITS-1:0] + SHORT_BITS'(first_delta);

  always_comb begin
    lengths[0] = first_length;
    for (int slot = 1; slot < OFFSETS; slot++) begin
      lengths[slot] = SHORT_BITS'(at_end[slot] - at_end[slot-1]);
    end
  end

  assign after_last = window_total - emitted_before(prefix, ends.last_position);

  assign no_end = ends.count == 4'd0;

  sce_clock_gate u_gate_e8 (
    .clk       (clk),
    .enable    (ends.valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (e8_clk)
  );

  // The carried count is cut into bytes. The low byte adds the window's
  // total, and every higher byte keeps its successor and an all-ones flag
  // ready, so that no carry runs the full width at E8.
  assign carried          = 31'(carried_bytes);
  assign carried_sum      = {1'b0, carried_bytes[0]} + 9'(window_total);
  assign carried_carry[0] = carried_sum[8];
  assign carried_carry[1] = carried_carry[0] & carried_full[1];
  assign carried_carry[2] = carried_carry[1] & carried_full[2];

  always_ff @(posedge e8_clk) begin
    if (!rst_n) begin
      carried_bytes     <= '0;
      carried_successor <= {3{8'd1}};
      carried_full      <= '0;
      saved_prefix      <= '0;
      saved_end         <= '0;
    end else begin
      if (no_end) begin
        carried_bytes[0] <= carried_sum[7:0];
        for (int part = 1; part < 4; part++) begin
          if (carried_carry[part-1]) begin
            carried_bytes[part]     <= carried_successor[part];
            carried_successor[part] <= carried_successor[part] + 1'b1;
          end
        end
        for (int part = 1; part < 3; part++) begin
          if (carried_carry[part-1]) begin
            carried_full[part] <= carried_successor[part] == 8'hFF;
          end
        end
      end else begin
        carried_bytes     <= 32'(after_last);
        carried_successor <= {3{8'd1}};
        carried_full      <= '0;
      end
      if (!ends.ends_only) begin
        saved_prefix <= sel.prefix;
      end
      if (!no_end) begin
        saved_end <= ends.last_position;
      end
    end
  end

  assign bytes_out_added = (ends.valid & ~ends.ends_only) ? window_total : 5'd0;

  // --------------------------------------------------------------------------
  // Lengths registered at E9
  // --------------------------------------------------------------------------
  entry_t [OFFSETS-1:0] slot_entry;
  logic                 new_valid;
  logic [3:0]           new_count;
  logic                 new_long;
  logic [30:0]          new_long_base;
  logic [4:0]           new_long_delta;
  logic [30:0]          new_long_length;
  entry_t [OFFSETS-1:0] new_entry;
  logic                 e9_clk;

  always_comb begin
    for (int slot = 0; slot < OFFSETS; slot++) begin
      slot_entry[slot].last   = ends.col_last & (ends.count == 4'(slot + 1));
      slot_entry[slot].wide   = (slot == 0) & ends.long_first;
      slot_entry[slot].zeros  = ends.zeros[slot];
      slot_entry[slot].length = lengths[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= ends.valid & ~no_end;
    end
  end

  sce_clock_gate u_gate_e9 (
    .clk       (clk),
    .enable    (ends.valid & ~no_end),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (e9_clk)
  );

  always_ff @(posedge e9_clk) begin
    new_count       <= ends.count;
    new_long        <= ends.long_first;
    new_long_base   <= first_base;
    new_long_delta  <= first_delta;
    new_entry       <= slot_entry;
  end

  // The long length is added up after E9, on its way into the long store
  assign new_long_length = new_long_base + 31'(new_long_delta);

  // A zero-length string counts when string control takes it
  assign strings_added = (new_valid ? new_count : 4'd0) + 4'(zero_taken);

  // --------------------------------------------------------------------------
  // Length FIFO, up to eight writes per cycle
  // --------------------------------------------------------------------------
  entry_t                 fifo [LEN_FIFO];
  logic [FIFO_BITS:0]     write_pointer;
  logic [FIFO_BITS:0]     read_pointer;
  logic                   fifo_valid;
  logic                   fifo_pop;
  entry_t [OFFSETS-1:0]   lane_entry;
  logic [2:0]             lane_shift;

  // Slot k goes to entry write_pointer + k
  assign lane_shift = write_pointer[2:0];

  always_comb begin
    for (int lane = 0; lane < OFFSETS; lane++) begin
      lane_entry[lane] = new_entry[3'(lane) - lane_shift];
    end
  end

  // One clock gate per row of eight entries; a window writes at most two rows
  for (genvar row = 0; row < LEN_FIFO / OFFSETS; row++) begin : g_fifo
    logic [OFFSETS-1:0] load;
    logic               gated_clk;
    entry_t             value [OFFSETS];

    for (genvar lane = 0; lane < OFFSETS; lane++) begin : g_lane
      logic [FIFO_BITS-1:0] offset;

      assign offset     = FIFO_BITS'(row * OFFSETS + lane) - write_pointer[FIFO_BITS-1:0];
      assign load[lane] = new_valid & (offset < FIFO_BITS'(new_count));
    end

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (|load),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int lane = 0; lane < OFFSETS; lane++) begin
        if (load[lane]) begin
          value[lane] <= lane_entry[lane];
        end
      end
    end

    for (genvar lane = 0; lane < OFFSETS; lane++) begin : g_read
      assign fifo[row * OFFSETS + lane] = value[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (new_valid) begin
        write_pointer <= write_pointer + (FIFO_BITS+1)'(new_count);
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Long lengths
  // --------------------------------------------------------------------------
  logic [30:0]        long_lengths [WIDE_DEPTH];
  logic [WIDE_BITS:0] wide_write;
  logic [WIDE_BITS:0] wide_read;
  logic               wide_push;
  logic               wide_pop;
  entry_t             head;

  assign wide_push = new_valid & new_long;
  assign head      = fifo[read_pointer[FIFO_BITS-1:0]];
  assign wide_pop  = fifo_pop & head.wide;

  for (genvar index = 0; index < WIDE_DEPTH; index++) begin : g_wide
    logic        gated_clk;
    logic [30:0] value;

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (wide_push & (wide_write[WIDE_BITS-1:0] == WIDE_BITS'(index))),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= new_long_length;
    end

    assign long_lengths[index] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_write <= '0;
      wide_read  <= '0;
    end else begin
      if (wide_push) begin
        wide_write <= wide_write + 1'b1;
      end
      if (wide_pop) begin
        wide_read <= wide_read + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Zero-length string counts
  // --------------------------------------------------------------------------
  // Each count belongs to the next entry marked with zeros, in order. Every
  // such entry holds a length credit, so the store needs no more places than
  // the FIFO.
  localparam int RUN_PLACES = LEN_FIFO;
  localparam int RUN_INDEX  = $clog2(RUN_PLACES);

  logic [RUN_BITS-1:0] runs [RUN_PLACES];
  logic [RUN_INDEX:0]  run_write;
  logic [RUN_INDEX:0]  run_read;
  logic                run_pop;
  logic [RUN_BITS-1:0] run_head;

  for (genvar index = 0; index < RUN_PLACES; index++) begin : g_run
    logic                gated_clk;
    logic [RUN_BITS-1:0] value;

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (run_push & (run_write[RUN_INDEX-1:0] == RUN_INDEX'(index))),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= run_count;
    end

    assign runs[index] = value;
  end

  assign run_head = runs[run_read[RUN_INDEX-1:0]];
  assign run_pop  = fifo_pop & head.zeros;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_write <= '0;
      run_read  <= '0;
    end else begin
      if (run_push) begin
        run_write <= run_write + 1'b1;
      end
      if (run_pop) begin
        run_read <= run_read + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  // An entry marked with zeros sends its zero-length strings' lengths first,
  // one per exit, and then its own.
  logic                head_clk;
  logic                count_clk;
  logic                in_zeros;
  logic                zeros_one;
  logic [RUN_BITS-1:0] zeros_left;
  logic                zero_exit;
  logic                word_exit;
  logic                kept_last;
  logic [30:0]         kept_length;

  assign zero_exit  = head_exit & in_zeros;
  assign word_exit  = head_exit & ~in_zeros;
  assign fifo_valid = write_pointer != read_pointer;
  assign fifo_pop   = fifo_valid & (~head_valid | word_exit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      in_zeros   <= 1'b0;
    end else begin
      head_valid <= fifo_pop | (head_valid & ~word_exit);
      if (fifo_pop) begin
        in_zeros <= head.zeros;
      end else if (zero_exit) begin
        in_zeros <= ~zeros_one;
      end
    end
  end

  sce_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (fifo_pop),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    kept_last   <= head.last;
    kept_length <= head.wide ? long_lengths[wide_read[WIDE_BITS-1:0]] : 31'(head.length);
  end

  sce_clock_gate u_gate_count (
    .clk       (clk),
    .enable    (run_pop | zero_exit),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (run_pop) begin
      zeros_left <= run_head;
      zeros_one  <= run_head == RUN_BITS'(1);
    end else begin
      zeros_left <= zeros_left - 1'b1;
      zeros_one  <= zeros_left == RUN_BITS'(2);
    end
  end

  assign head_last     = kept_last & ~in_zeros;
  assign head_length   = in_zeros ? '0 : kept_length;
  assign zeros_queued  = (run_write != run_read) | in_zeros;
  assign entry_popped  = fifo_pop;

  // --------------------------------------------------------------------------
  // Credit: every string end reserves its FIFO entry at window issue
  // --------------------------------------------------------------------------
  logic [FIFO_BITS:0] reserved;
  logic [WIDE_BITS:0] wide_reserved;
  logic [FIFO_BITS:0] free;
  logic [WIDE_BITS:0] wide_free;

  // Less than a window's credit left in the FIFO, or none in the long store,
  // moves the FIFO's oldest lengths into the overflow store. Without the long
  // store term, eight long lengths would stop window issue under an m_len
  // stall with the overflow store empty.
  assign free       = (FIFO_BITS+1)'(LEN_FIFO) - reserved;
  assign wide_free  = (WIDE_BITS+1)'(WIDE_DEPTH) - wide_reserved;
  assign fifo_tight = (free < (FIFO_BITS+1)'(OFFSETS)) | (wide_free == '0);
  assign credit_ok  = ((FIFO_BITS+1)'(offer_count) <= free) & ((WIDE_BITS+1)'(offer_long) <= wide_free) & ~store_hold;

  // A long store entry is released a cycle after its pop. This keeps the FIFO
  // read off the credit, which is only held back a cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved      <= '0;
      wide_reserved <= '0;
      wide_released <= 1'b0;
    end else begin
      reserved      <= reserved + (issue ? (FIFO_BITS+1)'(offer_count) : '0) - (FIFO_BITS+1)'(fifo_pop);
      wide_reserved <= wide_reserved + (WIDE_BITS+1)'(issue & offer_long) - (WIDE_BITS+1)'(wide_released);
      wide_released <= wide_pop;
    end
  end

endmodule

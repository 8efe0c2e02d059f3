// ============================================================================
// sce_len_input.sv
// Input register and queue of string lengths
// ============================================================================

module sce_len_input
  import sce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // String lengths
  input  logic [31:0] s_len_data,
  input  logic        s_len_valid,
  output logic        s_len_ready,
  input  logic        stop,

  // Length credit while zero-length strings wait
  input  logic        zeros_ahead,
  input  logic        zero_taken,
  input  logic        entry_popped,
  input  logic        wide_released,
  output logic        claims_hold,

  // Oldest length, taken by the scanner
  output logic        head_valid,
  output logic [30:0] head_length,
  output logic        head_last,
  output logic        head_short,
  output logic [27:0] head_beats_less,
  output logic        head_select,
  output logic [5:0]  head_low_held,
  output logic [5:0]  head_low_input,
  output logic        head_zero,
  output logic        queue_long,
  input  logic        take
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic [31:0] in_data;
  logic        in_tvalid;
  logic        in_ready_seen;
  logic        in_valid;
  logic        ready;

  always_ff @(posedge clk) begin
    in_data <= s_len_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tvalid     <= 1'b0;
      in_ready_seen <= 1'b0;
    end else begin
      in_tvalid     <= s_len_valid;
      in_ready_seen <= ready;
    end
  end

  assign in_valid    = in_tvalid & in_ready_seen;
  assign s_len_ready = ready;

  // --------------------------------------------------------------------------
  // Length queue
  // --------------------------------------------------------------------------
  logic [33:0]            held [INPUT_DEPTH];
  logic [INPUT_DEPTH-1:0] held_valid;
  logic [2:0]             held_count;
  logic [2:0]             kept_count;
  logic [2:0]             count_next;
  logic [2:0]             count_keep;
  logic [2:0]             count_take;
  logic                   room_keep;
  logic                   room_take;
  logic                   pop;
  logic                   push;
  logic [30:5]            head_high;
  logic [7:0]             head_fast;
  logic [33:0]            in_entry;

  always_comb begin
    held_count = 3'd0;
    for (int slot = 0; slot < INPUT_DEPTH; slot++) begin
      held_count = held_count + 3'(held_valid[slot]);
    end
  end

  // Each length carries the flags of a zero-length and a short string, which
  // the scanner's decisions and its low five bits of arithmetic rely on
  assign in_entry = {in_data[30:0] == '0, in_data[30:0] < 31'(LONG_STRING), in_data};

  // The scanner takes straight from the input register when the queue is
  // empty. The bits that its decisions wait for have a select flop of their
  // own, a copy of the first valid flag, to keep its load light.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= 1'b0;
    end else begin
      head_select <= count_next != 3'd0;
    end
  end

  assign head_high  = held_valid[0] ? held[0][30:5] : in_entry[30:5];
  assign head_fast      = head_select ? {held[0][33:31], held[0][4:0]} : {in_entry[33:31], in_entry[4:0]};
  assign head_low_held  = {held[0][32], held[0][4:0]};
  assign head_low_input = {in_entry[32], in_entry[4:0]};
  assign head_valid = held_valid[0] | in_valid;
  assign pop        = take & held_valid[0];
  assign push       = in_valid & ~(take & ~held_valid[0]);
  assign kept_count = held_count - 3'(pop);

  // Both outcomes of the take are counted ahead, as it arrives late
  assign count_keep = held_count + 3'(in_valid);
  assign count_take = held_count - 3'(held_valid[0]) + 3'(in_valid & held_valid[0]);
  assign count_next = take ? count_take : count_keep;
  assign room_keep  = count_keep + 3'(ready) <= 3'(INPUT_DEPTH - 1);
  assign room_take  = count_take + 3'(ready) <= 3'(INPUT_DEPTH - 1);

  assign head_length = {head_high, head_fast[4:0]};
  assign head_last   = head_fast[5];
  assign head_short  = head_fast[6];
  assign head_zero   = head_fast[7];

  // Every length held is 8 bytes or more, so no window ahead has two ends
  always_comb begin
    queue_long = ~in_valid | (in_data[30:3] != '0);
    for (int slot = 0; slot < INPUT_DEPTH; slot++) begin
      queue_long = queue_long & (~held_valid[slot] | (held[slot][30:3] != '0));
    end
  end

  // Whole beats of the length less one, taken before the select for timing.
  // Each borrow is its own reduction of the bits below, which keeps synthesis
  // from rippling it through the whole length.
  logic [27:0] held_beats_less;
  logic [27:0] input_beats_less;

  always_comb begin
    for (int index = 0; index < 28; index++) begin
      logic [27:0] below;
      below                   = (28'(1) << index) - 1'b1;
      held_beats_less[index]  = held[0][index+3] ^ ~(|(held[0][30:3] & below));
      input_beats_less[index] = in_data[index+3] ^ ~(|(in_data[30:3] & below));
    end
  end

  assign head_beats_less = held_valid[0] ? held_beats_less : input_beats_less;

  for (genvar slot = 0; slot < INPUT_DEPTH; slot++) begin : g_held
    logic        load;
    logic        from_input;
    logic        gated_clk;
    logic [33:0] source;
    logic [33:0] value;

    assign from_input = 3'(slot) >= kept_count;
    assign load       = from_input ? (push & 3'(slot) == kept_count) : pop;

    if (slot == INPUT_DEPTH - 1) begin : g_tail
      assign source = in_entry;
    end else begin : g_body
      assign source = from_input ? in_entry : held[slot+1];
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

    assign held[slot] = value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[slot] <= 1'b0;
      end else begin
        held_valid[slot] <= 3'(slot) < count_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Length credit
  // --------------------------------------------------------------------------
  // A zero-length string's lengths leave on m_len when the next string end
  // leaves the staging queue, which then stops for them. While such strings
  // wait, a length is taken only if it and every length taken before it and
  // not yet out of the queue fit the queue and the long store, so that no
  // window waits for length credit after its beats and lengths are taken.
  // A zero-length string gives its claim back when string control counts it.
  // While the claims hold s_len, the oldest lengths spill into the overflow
  // store, because the window that would make room may wait for a held length.
  logic [6:0] claims;
  logic [4:0] wide_claims;
  logic       zeros_waiting;
  logic       claims_full;
  logic       held_zero;
  logic       in_long;

  always_comb begin
    held_zero = in_valid & in_entry[33];
    for (int slot = 0; slot < INPUT_DEPTH; slot++) begin
      held_zero = held_zero | (held_valid[slot] & held[slot][33]);
    end
  end

  assign in_long = in_valid & ~in_entry[32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claims        <= '0;
      wide_claims   <= '0;
      zeros_waiting <= 1'b0;
    end else begin
      claims        <= claims + 7'(in_valid) - 7'(zero_taken) - 7'(entry_popped);
      wide_claims   <= wide_claims + 5'(in_long) - 5'(wide_released);
      zeros_waiting <= held_zero | zeros_ahead;
    end
  end

  assign claims_full = zeros_waiting & ((claims + 7'(in_valid) + 7'(ready) >= 7'(LEN_FIFO))
                                      | (wide_claims + 5'(in_valid) + 5'(ready) >= 5'(WIDE_DEPTH)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      claims_hold <= 1'b0;
    end else begin
      ready       <= ~stop & ~claims_full & (take ? room_take : room_keep);
      claims_hold <= claims_full;
    end
  end

endmodule

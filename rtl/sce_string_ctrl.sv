// ============================================================================
// sce_string_ctrl.sv
// String lengths in, string ends and compressed lengths out
// ============================================================================

module sce_string_ctrl
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // String lengths
  input  logic [31:0]  s_len_data,
  input  logic         s_len_valid,
  output logic         s_len_ready,
  input  logic         len_error,

  // Window issue
  output next_window_t next,
  input  logic         issue,
  output logic [2:0]   scanned_ahead,
  output logic         scanning,
  output logic         keeping_pace,

  // Select stage result at E8
  input  select_t      sel,

  // Compressed lengths
  output logic [31:0]  m_len_data,
  output logic         m_len_valid,
  input  logic         m_len_ready,

  // Counts
  output logic [3:0]   strings_added,
  output logic [4:0]   bytes_out_added
);

  // --------------------------------------------------------------------------
  // Length queue
  // --------------------------------------------------------------------------
  logic        length_valid;
  logic [30:0] length_value;
  logic        length_last;
  logic        length_short;
  logic [27:0] length_beats_less;
  logic        length_select;
  logic [5:0]  length_low_held;
  logic [5:0]  length_low_input;
  logic        length_zero;
  logic        length_take;
  logic        length_queue_long;

  // Zero-length strings and length credit
  logic                run_push;
  logic [RUN_BITS-1:0] run_count;
  logic                zero_taken;
  logic                zeros_held;
  logic                zeros_queued;
  logic                entry_popped;
  logic                wide_released;
  logic                claims_hold;

  sce_len_input u_len_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .s_len_data      (s_len_data),
    .s_len_valid     (s_len_valid),
    .s_len_ready     (s_len_ready),
    .stop            (len_error),
    .zeros_ahead     (zeros_held | zeros_queued),
    .zero_taken      (zero_taken),
    .entry_popped    (entry_popped),
    .wide_released   (wide_released),
    .claims_hold     (claims_hold),
    .head_valid      (length_valid),
    .head_length     (length_value),
    .head_last       (length_last),
    .head_short      (length_short),
    .head_beats_less (length_beats_less),
    .head_select     (length_select),
    .head_low_held   (length_low_held),
    .head_low_input  (length_low_input),
    .head_zero       (length_zero),
    .queue_long      (length_queue_long),
    .take            (length_take)
  );

  // --------------------------------------------------------------------------
  // String ends and limits
  // --------------------------------------------------------------------------
  next_window_t offer;
  logic [3:0]   offer_count;
  logic         offer_long;
  ends_t        offer_ends;
  logic         credit_ok;

  sce_len_scanner u_len_scanner (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (length_valid),
    .head_length     (length_value),
    .head_last       (length_last),
    .head_short      (length_short),
    .head_beats_less (length_beats_less),
    .head_select     (length_select),
    .head_low_held   (length_low_held),
    .head_low_input  (length_low_input),
    .head_zero       (length_zero),
    .queue_long      (length_queue_long),
    .take            (length_take),
    .run_push        (run_push),
    .run_count       (run_count),
    .zero_taken      (zero_taken),
    .zeros_held      (zeros_held),
    .offer           (offer),
    .offer_count     (offer_count),
    .offer_long      (offer_long),
    .offer_ends      (offer_ends),
    .issue           (issue),
    .scanned_ahead   (scanned_ahead),
    .scanning        (scanning),
    .keeping_pace    (keeping_pace)
  );

  always_comb begin
    next             = offer;
    next.credit_ok   = credit_ok;
    next.store_drain = store_hold;
  end

  // --------------------------------------------------------------------------
  // Compressed lengths
  // --------------------------------------------------------------------------
  logic        head_valid;
  logic [30:0] head_length;
  logic        head_last;
  logic        fifo_tight;
  logic        head_exit;
  logic        store_hold;

  sce_len_path u_len_path (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue           (issue),
    .offer_ends      (offer_ends),
    .offer_count     (offer_count),
    .offer_long      (offer_long),
    .store_hold      (store_hold),
    .credit_ok       (credit_ok),
    .run_push        (run_push),
    .run_count       (run_count),
    .zero_taken      (zero_taken),
    .zeros_queued    (zeros_queued),
    .entry_popped    (entry_popped),
    .wide_released   (wide_released),
    .sel             (sel),
    .head_valid      (head_valid),
    .head_length     (head_length),
    .head_last       (head_last),
    .fifo_tight     (fifo_tight),
    .head_exit       (head_exit),
    .strings_added   (strings_added),
    .bytes_out_added (bytes_out_added)
  );

  sce_len_output u_len_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_length (head_length),
    .head_last   (head_last),
    .fifo_tight  (fifo_tight),
    .claims_hold (claims_hold),
    .head_exit   (head_exit),
    .store_hold  (store_hold),
    .m_len_data  (m_len_data),
    .m_len_valid (m_len_valid),
    .m_len_ready (m_len_ready)
  );

endmodule

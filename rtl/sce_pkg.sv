// ============================================================================
// sce_pkg.sv
// Shared parameters and types of the string encoder
// ============================================================================

package sce_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int OFFSETS       = 8;
  localparam int BEAT_BYTES    = 8;
  localparam int WINDOW_BYTES  = 15;
  localparam int MAX_SYMBOL    = 8;
  localparam int LINE_BYTES    = 16;
  localparam int ROW_BITS      = 128;
  localparam int ESCAPE_CODE   = 255;

  // --------------------------------------------------------------------------
  // Table row fields
  // --------------------------------------------------------------------------
  localparam int ROW1_CODE_LSB  = 0;
  localparam int ROW1_VALID     = 8;
  localparam int ROW2_BYTE_LSB  = 9;
  localparam int ROW2_CODE_LSB  = 17;
  localparam int ROW2_VALID     = 25;
  localparam int ROW4_BYTES_LSB = 26;
  localparam int ROW4_CODE_LSB  = 50;
  localparam int ROW4_LONG      = 58;
  localparam int ROW4_VALID     = 59;
  localparam int ROW8_BYTES_LSB = 60;
  localparam int ROW8_CODE_LSB  = 116;
  localparam int ROW8_LEN_LSB   = 124;
  localparam int ROW8_VALID     = 126;

  // --------------------------------------------------------------------------
  // Window at E2
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                              valid;
    logic                              first;
    logic                              ends_only;
    logic                              col_end;
    logic [3:0]                        col_end_pos;
    logic [OFFSETS-1:0][3:0]           limit;
    logic [WINDOW_BYTES-1:0][7:0]      bytes;
  } window_t;

  // --------------------------------------------------------------------------
  // Match result per offset
  // --------------------------------------------------------------------------
  // With escape set, code holds the literal byte and length is 1.
  typedef struct packed {
    logic       escape;
    logic [3:0] length;
    logic [7:0] code;
  } match_t;

  // --------------------------------------------------------------------------
  // Select-stage result for the length path
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                    valid;
    logic                    col_last;
    logic [OFFSETS-1:0][4:0] prefix;
  } select_t;

  // --------------------------------------------------------------------------
  // Datapath constants
  // --------------------------------------------------------------------------
  localparam int ACC_LINES     = 4;
  localparam int PAIR_LINES    = 256;
  localparam int LAST_ENTRIES  = 16;

  // Selected path's bytes at E8, for the compactor
  typedef struct packed {
    logic                    col_end;
    logic [OFFSETS-1:0]      emit;
    logic [OFFSETS-1:0]      escape;
    logic [OFFSETS-1:0][7:0] code;
  } place_t;

  // --------------------------------------------------------------------------
  // Control constants
  // --------------------------------------------------------------------------
  localparam int INPUT_DEPTH   = 3;    // beats or lengths held behind the input register
  localparam int RECORD_DEPTH  = 5;    // scanned windows waiting for issue
  localparam int SELECT_DEPTH  = 6;    // edges from E2 to E8
  localparam int LEN_FIFO      = 32;   // compressed lengths in flops
  localparam int WIDE_DEPTH    = 8;    // long compressed lengths in flops
  localparam int SHORT_BITS    = 6;    // compressed length of a string under LONG_STRING bytes
  localparam int LONG_STRING   = 32;
  localparam int RUN_BITS      = 32;   // zero-length strings ahead of one string end
  localparam int COUNTER_BITS  = 32;
  localparam int READ_STAGES   = 2;    // registers on the table read-back chain

  // Register map
  localparam logic [31:0] BLOCK_ID      = 32'h5CE0_0100;
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CTRL     = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_INDEX    = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND  = 16'h0014;
  localparam logic [15:0] ADDR_DATA0    = 16'h0020;
  localparam logic [15:0] ADDR_COLUMNS  = 16'h0030;

  // Request codes across the crossing
  localparam logic [1:0] REQUEST_WRITE   = 2'd1;
  localparam logic [1:0] REQUEST_READ    = 2'd2;
  localparam logic [1:0] REQUEST_COUNTER = 2'd3;

  // One window's string ends, from E2 to E8
  typedef struct packed {
    logic                    valid;
    logic                    ends_only;
    logic                    col_last;
    logic                    long_first;
    logic [3:0]              count;
    logic [3:0]              last_position;
    logic [OFFSETS-1:0]      zeros;
    logic [OFFSETS-1:0][3:0] position;
  } ends_t;

  // A scanned window waiting for issue
  typedef struct packed {
    logic                    ends_only;
    logic                    first;
    logic                    col_last;
    logic                    long_first;
    logic [3:0]              count;
    logic [OFFSETS-1:0]      zeros;
    logic [OFFSETS-1:0][3:0] position;
    logic [OFFSETS:1]        mask;
    logic [4:0]              next_end;
    logic [3:0]              last_position;
  } record_t;

  // Next window offered by string control to the window former
  typedef struct packed {
    logic                    bytes_ready;
    logic                    ends_ready;
    logic                    credit_ok;
    logic                    store_drain;
    logic                    closes;
    logic                    needs_tlast;
    logic                    first;
    logic                    col_last;
    logic                    at_end;
    logic [3:0]              last_position;
    logic [OFFSETS-1:0][3:0] limit;
  } next_window_t;

endpackage

// ============================================================================
// sce_out_buffer.sv
// Ping-pong line buffers and the m_code stream
// ============================================================================

module sce_out_buffer
  import sce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Window at E2, charged against the credit
  input  logic                       win_valid,
  input  logic                       win_col_end,

  // Window taken by the compactor from E8
  input  logic                       absorb_valid,
  input  logic                       absorb_col_end,
  input  logic                       absorb_col_last,

  // Lines from the compactor
  input  logic                       line_valid,
  input  logic [LINE_BYTES-1:0][7:0] line_data,
  input  logic [4:0]                 line_bytes,
  input  logic                       line_last,
  input  logic                       acc_busy,

  // Flow control
  output logic                       out_credit_ok,
  output logic                       dp_busy,

  // Code stream
  output logic [8*LINE_BYTES-1:0]    m_code_tdata,
  output logic [LINE_BYTES-1:0]      m_code_tkeep,
  output logic                       m_code_tlast,
  output logic                       m_code_tvalid,
  input  logic                       m_code_tready
);

  localparam int HALF_BITS = 4 * LINE_BYTES;

  typedef struct packed {
    logic       pair;
    logic [7:0] addr;
    logic [4:0] bytes;
  } last_entry_t;

  // --------------------------------------------------------------------------
  // Pair roles
  // --------------------------------------------------------------------------

  // The fill pair takes writes, the other pair drains. They swap as soon as
  // the drain pair's last read is issued and the fill pair has a finished
  // line; a partial line left behind is written again in full into the new
  // fill pair. The swap edge samples that last read, so the first write into
  // the old drain pair comes one edge later.
  logic       fill_pair;
  logic [7:0] fill_count;
  logic [7:0] fill_count_plus;
  logic [7:0] drain_left;
  logic [7:0] drain_addr;
  logic       swap;
  logic       read_issue;
  logic [7:0] fill_base;
  logic [7:0] fill_base_plus;
  logic [7:0] fill_base_plus2;
  logic       line_done;

  assign swap            = (drain_left == 8'(read_issue)) & (fill_count != 8'd0);
  assign fill_base       = swap ? 8'd0 : fill_count;
  assign fill_base_plus  = swap ? 8'd1 : fill_count_plus;
  assign fill_base_plus2 = swap ? 8'd2 : fill_count + 8'd2;
  assign line_done       = line_valid & (line_bytes[4] | line_last);

  // The count and its increment are both kept, so a finished line, which
  // arrives late from the compactor, only selects between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pair       <= 1'b0;
      fill_count      <= 8'd0;
      fill_count_plus <= 8'd1;
      drain_left      <= 8'd0;
    end else begin
      fill_pair       <= fill_pair ^ swap;
      fill_count      <= line_done ? fill_base_plus : fill_base;
      fill_count_plus <= line_done ? fill_base_plus2 : fill_base_plus;
      drain_left      <= swap ? fill_count : drain_left - 8'(read_issue);
    end
  end

  always_ff @(posedge clk) begin
    drain_addr <= swap ? 8'd0 : drain_addr + 8'(read_issue);
  end

  // --------------------------------------------------------------------------
  // E10 write setup
  // --------------------------------------------------------------------------
  logic                    write_valid;
  logic                    write_clk;
  logic [7:0]              write_addr;
  logic [8*LINE_BYTES-1:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= line_valid;
    end
  end

  sce_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (line_valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= fill_base;
    write_data <= line_data;
  end

  // --------------------------------------------------------------------------
  // E11 write and drain read
  // --------------------------------------------------------------------------
  logic [1:0][8*LINE_BYTES-1:0] pair_rdata;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic       is_fill;
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign is_fill = fill_pair == 1'(pair);
    assign ce      = is_fill ? write_valid : read_issue;
    assign we      = is_fill & write_valid;
    assign addr    = is_fill ? write_addr : drain_addr;

    sce_sram_256x64 u_low (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_data[HALF_BITS-1:0]),
      .rdata (pair_rdata[pair][HALF_BITS-1:0])
    );

    sce_sram_256x64 u_high (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_data[2*HALF_BITS-1:HALF_BITS]),
      .rdata (pair_rdata[pair][2*HALF_BITS-1:HALF_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Column-last lines
  // --------------------------------------------------------------------------

  // A line fills both macros of a pair, so the byte count and last flag of a
  // column's last line are kept here, in write order, until the drain reads
  // that line. Every other line drains as 16 bytes.
  last_entry_t [LAST_ENTRIES-1:0] last_table;
  logic [4:0]                     last_write_ptr;
  logic [4:0]                     last_read_ptr;
  logic                           last_push;
  logic                           last_ours;
  logic                           last_hit;
  logic                           last_pop;
  last_entry_t                    last_new;
  last_entry_t                    last_head;

  assign last_push = line_valid & line_last;
  assign last_head = last_table[last_read_ptr[3:0]];
  assign last_ours = (last_head.pair == ~fill_pair) & (last_head.addr == drain_addr);
  assign last_hit  = (last_write_ptr != last_read_ptr) & last_ours;
  assign last_pop  = read_issue & last_hit;

  assign last_new.pair  = fill_pair ^ swap;
  assign last_new.addr  = fill_base;
  assign last_new.bytes = line_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_ptr <= 5'd0;
      last_read_ptr  <= 5'd0;
    end else begin
      last_write_ptr <= last_write_ptr + 5'(last_push);
      last_read_ptr  <= last_read_ptr + 5'(last_pop);
    end
  end

  for (genvar entry = 0; entry < LAST_ENTRIES; entry++) begin : g_last
    logic        entry_clk;
    last_entry_t entry_value;

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (last_push & (last_write_ptr[3:0] == 4'(entry))),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= last_new;
    end

    assign last_table[entry] = entry_value;
  end

  // --------------------------------------------------------------------------
  // Read in flight
  // --------------------------------------------------------------------------
  logic       read_valid;
  logic       read_pair;
  logic [4:0] read_bytes;
  logic       read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_pair  <= ~fill_pair;
    read_bytes <= last_hit ? last_head.bytes : 5'd16;
    read_last  <= last_hit;
  end

  // --------------------------------------------------------------------------
  // Output register slice
  // --------------------------------------------------------------------------

  // Three places: the port register and two behind it. A read is issued only
  // when its data will find a free place without counting on m_code_tready,
  // which keeps the port's ready input off the macro pins.
  logic                    out_valid;
  logic                    skid1_valid;
  logic                    skid2_valid;
  logic [8*LINE_BYTES-1:0] skid1_data;
  logic [8*LINE_BYTES-1:0] skid2_data;
  logic [LINE_BYTES-1:0]   skid1_keep;
  logic [LINE_BYTES-1:0]   skid2_keep;
  logic                    skid1_last;
  logic                    skid2_last;
  logic [8*LINE_BYTES-1:0] in_data;
  logic [LINE_BYTES-1:0]   in_keep;
  logic                    pop;

  assign read_issue = (drain_left != 8'd0) & ~skid2_valid & ~(skid1_valid & read_valid);
  assign in_data    = pair_rdata[read_pair];
  assign pop        = out_valid & m_code_tready;

  for (genvar b = 0; b < LINE_BYTES; b++) begin : g_keep
    assign in_keep[b] = read_bytes > 5'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      skid1_valid <= 1'b0;
      skid2_valid <= 1'b0;
    end else if (pop) begin
      out_valid   <= skid1_valid | read_valid;
      skid1_valid <= skid2_valid | (skid1_valid & read_valid);
      skid2_valid <= skid2_valid & read_valid;
    end else begin
      out_valid   <= out_valid | read_valid;
      skid1_valid <= skid1_valid | (out_valid & read_valid);
      skid2_valid <= skid2_valid | (skid1_valid & read_valid);
    end
  end

  // Port register
  logic out_load;
  logic out_clk;

  assign out_load = (pop | ~out_valid) & (skid1_valid | read_valid);

  sce_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_code_tdata <= skid1_valid ? skid1_data : in_data;
    m_code_tkeep <= skid1_valid ? skid1_keep : in_keep;
    m_code_tlast <= skid1_valid ? skid1_last : read_last;
  end

  assign m_code_tvalid = out_valid;

  // First place behind the port
  logic skid1_load;
  logic skid1_clk;

  assign skid1_load = (pop | ~skid1_valid) & (skid2_valid | read_valid);

  sce_clock_gate u_gate_skid1 (
    .clk       (clk),
    .enable    (skid1_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (skid1_clk)
  );

  always_ff @(posedge skid1_clk) begin
    skid1_data <= (pop & skid2_valid) ? skid2_data : in_data;
    skid1_keep <= (pop & skid2_valid) ? skid2_keep : in_keep;
    skid1_last <= (pop & skid2_valid) ? skid2_last : read_last;
  end

  // Second place
  logic skid2_load;
  logic skid2_clk;

  assign skid2_load = (pop | ~skid2_valid) & read_valid;

  sce_clock_gate u_gate_skid2 (
    .clk       (clk),
    .enable    (skid2_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (skid2_clk)
  );

  always_ff @(posedge skid2_clk) begin
    skid2_data <= in_data;
    skid2_keep <= in_keep;
    skid2_last <= read_last;
  end

  // --------------------------------------------------------------------------
  // Credit and busy
  // --------------------------------------------------------------------------

  // Reserved lines: windows from E3 to E8, lines held by the compactor (at
  // most three, counted as a fixed margin) and finished lines in the fill
  // pair. A window adds at most one line beyond the partial line already
  // held, so the sum never grows but by a charge. The credit register lags
  // by one cycle and a window may be issued in each of the next two cycles,
  // hence the margin of two more windows. Each window that carries a column
  // end reserves an entry of the last-line table until the compactor shows
  // it did not close the column, or until its line is read.
  logic [2:0] inflight;
  logic [4:0] last_used;
  logic [8:0] line_sum;
  logic [4:0] last_sum;
  logic [4:0] last_kept;
  logic       charge_last;
  logic       release_last;

  assign charge_last  = win_valid & win_col_end;
  assign release_last = absorb_valid & absorb_col_end & ~absorb_col_last;
  assign line_sum     = 9'(inflight) + 9'(win_valid) + 9'(fill_count);
  assign last_sum     = last_used + 5'(charge_last);
  assign last_kept    = last_sum - 5'(release_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight      <= 3'd0;
      last_used     <= 5'd0;
      out_credit_ok <= 1'b0;
    end else begin
      inflight      <= inflight + 3'(win_valid) - 3'(absorb_valid);
      last_used     <= last_pop ? last_kept - 5'd1 : last_kept;
      out_credit_ok <= (line_sum <= 9'(PAIR_LINES - ACC_LINES - 2)) & (last_sum <= 5'(LAST_ENTRIES - 2));
    end
  end

  assign dp_busy = (inflight != 3'd0) | acc_busy | write_valid;

endmodule

// ============================================================================
// sce_len_output.sv
// Overflow store and m_len register slice
// ============================================================================

module sce_len_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Oldest compressed length in the FIFO
  input  logic        head_valid,
  input  logic [30:0] head_length,
  input  logic        head_last,
  input  logic        fifo_tight,
  input  logic        claims_hold,
  output logic        head_exit,
  output logic        store_hold,

  // Compressed lengths
  output logic [31:0] m_len_data,
  output logic        m_len_valid,
  input  logic        m_len_ready
);

  // --------------------------------------------------------------------------
  // Overflow store
  // --------------------------------------------------------------------------
  logic [8:0]  store_write;
  logic [8:0]  store_read;
  logic [8:0]  store_count;
  logic        store_empty;
  logic        store_full;
  logic        read_held;
  logic        read_take;
  logic        store_fetch;
  logic        to_slice;
  logic        to_store;
  logic        slice_ready;
  logic        draining;
  logic [31:0] store_data;

  assign store_count = store_write - store_read;
  assign store_empty = store_count == '0;
  assign store_full  = store_count[8];

  // A FIFO with less than a window's credit left spills into the store, as
  // does a FIFO whose length claims hold s_len, and while the store holds a
  // length every length passes through it in order.
  // A write takes the port before a read. The store is read only when the
  // slice has room, which during a stall it has not, so window issue goes on
  // until the store is full. From the first read window issue is held until
  // the store is empty, so that it drains at one length per cycle.
  assign to_slice    = head_valid & store_empty & ~read_held & slice_ready;
  assign to_store    = head_valid & ~to_slice & ~store_full & (fifo_tight | claims_hold | ~store_empty | read_held);
  assign read_take   = read_held & slice_ready;
  assign store_fetch = ~store_empty & ~to_store & slice_ready;
  assign head_exit   = to_slice | to_store;
  assign store_hold  = draining;

  sce_sram_256x32 u_store (
    .clk   (clk),
    .ce    (to_store | store_fetch),
    .we    (to_store),
    .addr  (to_store ? store_write[7:0] : store_read[7:0]),
    .wdata ({head_last, head_length}),
    .rdata (store_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read  <= '0;
      read_held   <= 1'b0;
      draining    <= 1'b0;
    end else begin
      if (to_store) begin
        store_write <= store_write + 1'b1;
      end
      if (store_fetch) begin
        store_read <= store_read + 1'b1;
      end
      read_held <= store_fetch | (read_held & ~read_take);
      draining  <= store_fetch | (draining & (~store_empty | read_held));
    end
  end

  // --------------------------------------------------------------------------
  // Register slice: m_len_ready moves the output register directly
  // --------------------------------------------------------------------------
  logic        out_valid;
  logic [31:0] out_data;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        in_valid;
  logic [31:0] in_data;
  logic        take;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;

  assign slice_ready = ~skid_valid;
  assign in_valid    = to_slice | read_take;
  assign in_data     = read_held ? store_data : {head_last, head_length};
  assign take        = out_valid & m_len_ready;
  assign out_load    = skid_valid ? take : (in_valid & (~out_valid | take));
  assign skid_load   = ~skid_valid & in_valid & out_valid & ~take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= skid_valid | in_valid | (out_valid & ~take);
      skid_valid <= skid_valid ? ~take : skid_load;
    end
  end

  sce_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (out_clk)
  );

  sce_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign m_len_data  = out_data;
  assign m_len_valid = out_valid;

endmodule

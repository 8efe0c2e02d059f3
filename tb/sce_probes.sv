// ============================================================================
// sce_probes.sv
// White-box probes of the clock gates and table macros
// ============================================================================

// The wrapper check sees each gate's own enable. Synthesis and the mutant
// flow flatten the wrappers, so the gate cells are also held closed while the
// block is idle.
bind sce_clock_gate    sce_gate_check  u_gate_check  (.clk, .enable, .scan_en, .rst_n, .gated_clk);
bind ICGx1_ASAP7_75t_R sce_cell_check  u_cell_check  (.GCLK);
bind fakeram_256x128   sce_table_probe u_table_probe (.clk, .ce_in, .we_in);

// ============================================================================
// Gated clock against its own enable, on every edge
// ============================================================================
module sce_gate_check (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic rst_n,
  input logic gated_clk
);

  import sce_bench_pkg::*;

  // Open where the enable, reset or scan was high while the clock was low
  logic open_expected;

  always_latch begin
    if (!clk) begin
      open_expected = enable | ~rst_n | scan_en;
    end
  end

  initial begin
    probes_loaded = 1'b1;
    gate_wrappers++;
  end

  // Judged once the bench has seen the reset act, since the gates start unknown
  always @(posedge gated_clk) begin
    gate_pulses++;
    if (running.x_check_armed && open_expected !== 1'b1) begin
      running.fail($sformatf("%m: gated clock pulsed with the gate's enable low"));
    end
  end

endmodule

// ============================================================================
// Gate cell closed while the bench holds the block idle
// ============================================================================
module sce_cell_check (
  input logic GCLK
);

  import sce_bench_pkg::*;

  initial begin
    probes_loaded = 1'b1;
    gate_cells++;
  end

  always @(posedge GCLK) begin
    if (gates_quiet) begin
      running.fail($sformatf("%m: gated clock pulsed while the block was idle"));
    end
  end

endmodule

// ============================================================================
// Table macro reads and back-door row writes
// ============================================================================
module sce_table_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  import sce_bench_pkg::*;

  int replica;

  initial begin
    probes_loaded = 1'b1;
    replica       = replica_of($sformatf("%m"));
    table_macros++;
    if (replica >= 0) begin
      table_replicas |= 8'(1) << replica;
    end
  end

  // Counted with a nonblocking update, so that the bench sees the reads up to the previous edge
  always @(posedge clk) begin
    if (replica >= 0 && ce_in === 1'b1 && we_in === 1'b0) begin
      lookup_reads[replica] <= lookup_reads[replica] + 1;
    end
  end

  // Written between edges, while the encoder is idle
  always @(negedge clk) begin
    if (door_pending && door_replica == replica) begin
      fakeram_256x128.rows[door_row] = door_value;
      door_pending = 1'b0;
    end
  end

endmodule

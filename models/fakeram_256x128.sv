// ============================================================================
// fakeram_256x128.sv
// Simulation model of the fakeram_256x128 macro
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] rows [256];

  // Write replaces the row, read is registered
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      rows[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= rows[addr_in];
    end
  end

endmodule

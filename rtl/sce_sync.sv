// ============================================================================
// sce_sync.sv
// Two-flop synchronizer for levels
// ============================================================================

module sce_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // Both stages sample every cycle and carry no reset. After a reset of two
  // cycles or more they hold the level of their source.
  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  always_ff @(posedge clk) begin
    sync_first  <= async_in;
    sync_second <= sync_first;
  end

  assign sync_out = sync_second;

endmodule

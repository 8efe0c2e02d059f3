// ============================================================================
// sce_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module sce_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  assign rst_n = release_second;

endmodule

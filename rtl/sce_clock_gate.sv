// ============================================================================
// sce_clock_gate.sv
// Integrated clock gate, held open during reset
// ============================================================================

module sce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gated_clk
);

  // The gate stays open in reset so that a gated bank takes its reset value
  logic gate_open;

  assign gate_open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (gate_open),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule

// Root clock gate around the kit's latch-based gate with a test enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // forces the gate open in scan mode
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule

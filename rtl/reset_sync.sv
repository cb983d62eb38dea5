// Reset synchroniser: asserts asynchronously, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,     // passes the raw reset in scan mode
  output logic rst_n
);

  logic stage1;
  logic stage2;

  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (async_rst_n),
    .Q       (stage1),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (async_rst_n),
    .Q       (stage2),
    .Q_N     ()
  );

  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (async_rst_n),
    .S  (scan_mode),
    .X  (rst_n)
  );

endmodule

// 256x64 single-port SRAM macro with its read data captured at the pin edge.
module sram_256x64 (
  input  logic          clk,
  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [7:0]    addr,
  input  logic [63:0]   din,
  input  logic [63:0]   bm,
  output logic [63:0]   dout,          // capture register, holds until the next read
  input  logic          bist_en,       // changes only while men and bist_men are low
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data      // March background bit, written to every column
);

  logic [63:0] macro_dout;
  logic        read_issued;

  // MACRO
  // A_BIST_CLK shares A_CLK because the kit's Liberty times reads from A_CLK only.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // CAPTURE
  always_ff @(posedge clk) begin
    read_issued <= bist_en ? (bist_men & bist_ren) : (men & ren);
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      dout <= macro_dout;
    end
  end

endmodule

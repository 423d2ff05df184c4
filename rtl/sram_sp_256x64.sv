// Single-port 256 x 64 memory with its clock gated by access and off in test mode.
module sram_sp_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic clock_enable;
  logic macro_clk;

  // CLOCK GATE
  // The clock runs only for an access, which also stops it while the memory's domain is in reset.
  assign clock_enable = men & ~test_mode;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .gated_clk (macro_clk)
  );

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule

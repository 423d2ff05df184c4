// Two-port 256 x 32 memory, written on port A and read on port B.
module sram_tp_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic write_clock_enable;
  logic read_clock_enable;
  logic write_clk;
  logic read_clk;

  // CLOCK GATES
  // Each port is clocked only for an access, which also stops it while the domain is in reset.
  assign write_clock_enable = write_enable & ~test_mode;
  assign read_clock_enable = read_enable & ~test_mode;

  clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .gated_clk (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .gated_clk (read_clk)
  );

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule

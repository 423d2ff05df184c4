// One MAC column: an 18 x 16 signed multiply over two stages.
module mac_column (
  input  logic               clk,
  input  logic signed [17:0] mixed,
  input  logic signed [15:0] coefficient,
  output logic signed [33:0] product
);

  // STAGE 1: PARTIAL PRODUCTS
  // The coefficient is split into a signed high byte and an unsigned low byte.
  logic signed [25:0] high_part;
  logic signed [26:0] low_part;

  always_ff @(posedge clk) begin
    high_part <= mixed * $signed(coefficient[15:8]);
    low_part <= mixed * $signed({1'b0, coefficient[7:0]});
  end

  // STAGE 2: SUM
  always_ff @(posedge clk) begin
    product <= (34'(high_part) <<< 8) + 34'(low_part);
  end

endmodule

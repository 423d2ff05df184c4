// Tapped delay line that staggers the four shift clock groups.
module shift_delay #(
  parameter int CELLS_PER_STEP = 11
) (
  input  logic       clk_in,
  output logic [3:0] tap                 // tap k lies 11k cells deep
);

  localparam int CELLS = 3 * CELLS_PER_STEP;

  logic [CELLS:0] chain;

  assign chain[0] = clk_in;

  // DELAY CHAIN
  for (genvar k = 0; k < CELLS; k++) begin : g_step
    (* keep *) sg13g2_dlygate4sd3_1 u_cell (
      .A (chain[k]),
      .X (chain[k + 1])
    );
  end

  // TAPS
  for (genvar g = 0; g < 4; g++) begin : g_tap
    assign tap[g] = chain[g * CELLS_PER_STEP];
  end

endmodule

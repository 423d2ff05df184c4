// Reset synchronizer whose assertion, like its release, comes at a clock edge: the reset is
// sampled by two flops, so every register on its output takes it at the same edge, and the paths
// from it are timed like any other.
module reset_sync_clocked (
  input  logic clk,
  input  logic arst_n,                   // reset to take at clock edges
  input  logic test_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Only in test mode does the reset clear the stages, so that they hold it when test mode ends
  // (rst_n is held low then); in functional mode nothing clears them between clock edges.
  assign clear_n = arst_n | ~test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= arst_n;
      stage2 <= stage1;
    end
  end

  // Scan drives every reset straight from the pin, so the synchronizer is bypassed.
  reset_mux u_reset_mux (
    .functional_rst_n (stage2),
    .test_rst_n       (arst_n),
    .test_mode        (test_mode),
    .rst_n_out        (rst_n_out)
  );

endmodule

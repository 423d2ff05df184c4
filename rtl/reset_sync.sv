// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic arst_n,                   // already reduced to rst_n alone in test mode
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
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

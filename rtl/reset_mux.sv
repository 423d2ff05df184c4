// Test-mode choice of an asynchronous reset, one kit multiplexer so that it cannot glitch.
module reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  (* keep *) sg13g2_mux2_1 u_cell (
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule

// Output multiplexer that hands a data pad to a scan chain end in test mode.
module scan_out_mux (
  input  logic functional,
  input  logic scan,
  input  logic test_mode,
  output logic pad_out
);

  (* keep *) sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (scan),
    .S  (test_mode),
    .X  (pad_out)
  );

endmodule

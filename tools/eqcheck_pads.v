module equiv_pad_in (
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule

module equiv_pad_out (
  input  c2p,
  output pad
);

  assign pad = c2p;

endmodule

// Zero-delay models of the kit cells that the RTL instantiates, for the Verilator runner
module sg13g2_IOPadIn (input pad, output p2c); assign p2c = pad; endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p); assign pad = c2p; endmodule
module sg13g2_IOPadVdd (); endmodule
module sg13g2_IOPadVss (); endmodule
module sg13g2_IOPadIOVdd (); endmodule
module sg13g2_IOPadIOVss (); endmodule
module sg13g2_dlygate4sd3_1 (output X, input A); assign X = A; endmodule
module sg13g2_mux2_1 (output X, input A0, input A1, input S); assign X = S ? A1 : A0; endmodule
module sg13g2_mux2_2 (output X, input A0, input A1, input S); assign X = S ? A1 : A0; endmodule
module sg13g2_lgcp_1 (output GCLK, input CLK, input GATE);
  reg enable;
  always @(CLK or GATE) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_dlhrq_1 (output reg Q, input D, input GATE, input RESET_B);
  always @(D or GATE or RESET_B) if (!RESET_B) Q = 1'b0; else if (GATE) Q = D;
endmodule
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

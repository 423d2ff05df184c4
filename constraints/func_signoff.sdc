# FUNCTIONAL MODE: SIGN-OFF ADDITIONS
# Sign-off and the fill timing check read this file after func.sdc. The layout flow reads
# func.sdc alone, so its repairs still time the path below.

# SCAN DATA INTO THE FORWARDED CLOCK REGISTER
# In this mode scan_en is held at 0, so every scan flop loads D and none takes SCD. The kit's
# Liberty gives the SCD setup and hold checks no condition on SCE, so the timer still times
# the chain's hop from out_valid (clk_half) into the forwarded clock's register, which a
# falling clk edge clocks: a half-cycle path that carries nothing in this mode. The proof is
# the equivalence of the final netlist with the RTL at scan_en 0 (sign-off's equiv check, and
# make equiv on the stitched netlist): the RTL has no scan path, so nothing from out_valid
# reaches that register. The shift mode times the hop, as it times every chain.
set_false_path -to [get_pins {u_core.u_framer.out_clk$_DFF_PN0_/SCD}]

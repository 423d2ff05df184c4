/^ sg13g2_sdfrbpq_[12] \\u_core\.u_framer\.out_clk\$_DFF_PN0_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/

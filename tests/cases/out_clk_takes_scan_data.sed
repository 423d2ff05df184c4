# The out_clk register's SCE tied high in the layout netlist, so that it loads SCD (out_valid, the chain's hop)
# in functional mode as well
/^ *sg13g2_sdfrbpq_[0-9]* \\u_core\.u_framer\.out_clk\$_DFF_PN0_ /,/;$/ s/\.SCE([^)]*)/.SCE(1'b1)/

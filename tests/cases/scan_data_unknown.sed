/^ sg13g2_sdfrbpq_[12] \\u_core\.u_framer\.out_valid\$_DFF_PN0_ /,/;/ s/\.SCD([^)]*)/.SCD(1'bx)/

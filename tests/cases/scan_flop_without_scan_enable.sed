/^ sg13g2_sdfrbpq_[12] \\u_core\.u_in_capture\.rise_word\[12\]\$_DFF_PN0_ /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/

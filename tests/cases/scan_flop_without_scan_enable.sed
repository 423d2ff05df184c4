/^ sg13g2_sdfrbpq_[12] \\u_core\.u_datapath\.u_output_stage\.event_start\$_DFF_PN0_ /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/

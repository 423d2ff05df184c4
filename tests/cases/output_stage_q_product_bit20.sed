# Bit 20 of the Q product inverted ahead of the rounding, which reaches bit 0 of the scaled Q
s/^    scaled_q <= 27'((\$signed(result_q) \* \$signed({1'b0, result_gain}) + 47'sd524288) >>> 20);$/    scaled_q <= 27'(((($signed(result_q) * $signed({1'b0, result_gain})) ^ 47'sd1048576) + 47'sd524288) >>> 20);/

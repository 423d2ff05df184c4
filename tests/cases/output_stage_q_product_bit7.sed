# Sign-off's mutant 1 of release 2.1's draw: bit 7 of the Q product inverted ahead of the rounding
s/^    scaled_q <= 27'((\$signed(result_q) \* \$signed({1'b0, result_gain}) + 47'sd524288) >>> 20);$/    scaled_q <= 27'(((($signed(result_q) * $signed({1'b0, result_gain})) ^ 47'sd128) + 47'sd524288) >>> 20);/

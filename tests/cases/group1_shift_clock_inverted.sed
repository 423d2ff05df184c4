# Group 1's shift clock inverted
s/^    \.clk1    (tap\[1\]),$/    .clk1    (~tap[1]),/

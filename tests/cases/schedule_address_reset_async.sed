# The schedule memory's address register cleared by the reset itself, between clock edges
s/^  always_ff @(posedge address_clk) begin$/  always_ff @(posedge address_clk or negedge rst_n) begin/

# The schedule memory's address register cleared between clock edges by the datapath's reset, which rst_n asserts itself
s/^  always_ff @(posedge address_clk) begin$/  always_ff @(posedge address_clk or negedge rst_n) begin/
s/^  reset_sync_clocked u_reset_sync_datapath ($/  reset_sync u_reset_sync_datapath (/
s/^  reset_sync_clocked u_reset_sync_access ($/  reset_sync u_reset_sync_access (/

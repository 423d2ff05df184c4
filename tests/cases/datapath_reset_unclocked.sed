# The datapath's and the access sequence's resets asserted by rst_n itself, between clock edges
s/^  reset_sync_clocked u_reset_sync_datapath ($/  reset_sync u_reset_sync_datapath (/
s/^  reset_sync_clocked u_reset_sync_access ($/  reset_sync u_reset_sync_access (/

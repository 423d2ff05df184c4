# The coefficient memories also answer SPI accesses to the schedule
s/ \&\& mem_req \&\& mem_region\[1\];$/ \&\& mem_req \&\& (mem_region != 2'd0);/

# POWER, SCAN SHIFT WITH ALTERNATING CHAIN DATA
# The power check takes the core clock's usual period over the whole run, so the shift phase
# must outlast the run's functional parts (about 12,000 core cycles): 20,000 shift cycles are
# 0.8 ms at 25 MHz.
[power]
mode = "shift"
workload = "test=shift +shift_cycles=20000"
from_ns = "shift_start_ns"         # from the first shift edge, chains loaded with 0101
to_ns = "shift_end_ns"

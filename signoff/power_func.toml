# POWER, FUNCTIONAL WORKLOAD
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"      # the sustained four-line window that the run measures
to_ns = "workload_end_ns"

# the idle variant of the power run: queues empty, AXI4-Lite and the sensor live
[power]
workload = "test=idle,seed=1"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"

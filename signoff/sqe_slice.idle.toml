# the idle variant of the power run: queues empty, clocks running
[power]
workload = "test=idle,seed=1"

# the full-load variant of the power run: the sustained workload
[power]
workload = "test=workload,seed=1"

# Functional peak: the workload run's overdraw window, full intake with heavy same-pixel overlap. Each partition
# counts with its own run's power.
[power]
workload = "test=workload"
from_ns = "overdraw_start_ns"
to_ns = "overdraw_end_ns"

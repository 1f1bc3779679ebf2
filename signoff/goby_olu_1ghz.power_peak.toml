# Functional peak at the grade's period: the workload run's overdraw window with the testbench clocked at 1.000 ns.
# Each partition counts with its own run's power.
[power]
workload = "test=workload +period_ns=1.0"
from_ns = "overdraw_start_ns"
to_ns = "overdraw_end_ns"

# Shift: every chain toggling in the shift run's shift window, the core clock at the scan period too. Each
# partition counts with the power of its own shift run, which the include named by block_power gives.
[power]
mode = "shift"
workload = "test=shift +period_ns=10"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

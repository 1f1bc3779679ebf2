# Functional peak at the grade's period: the workload run's overdraw window with the testbench clocked at 1.000 ns,
# and every SRAM taken as accessed each cycle at the 900 MHz energy per cycle (3.33 mW each).
[power]
workload = "test=workload +period_ns=1.0"
from_ns = "overdraw_start_ns"
to_ns = "overdraw_end_ns"
macro_mw.fakeregfile_128x64 = 3.33
macro_mw.fakeram_256x64 = 3.33

# Functional peak: the workload run's overdraw window, full intake with heavy same-pixel overlap, and every SRAM
# taken as accessed each cycle (3 mW each).
[power]
workload = "test=workload"
from_ns = "overdraw_start_ns"
to_ns = "overdraw_end_ns"
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

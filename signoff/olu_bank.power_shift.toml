# Shift: every chain toggling in the shift run's shift window, the core clock at the scan period too, and the
# SRAMs idle (0.2 mW each).
[power]
mode = "shift"
workload = "test=shift +period_ns=10"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.2
macro_mw.fakeram_256x64 = 0.2

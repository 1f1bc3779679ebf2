# The scan modes run on the scan clocks, which the grade does not change.
source constraints/goby_olu/capture.sdc

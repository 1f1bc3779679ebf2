# Each partition counts with the power of its own sign-off run, in the peak workload. The shift workload takes a
# generated include instead, with the power of the partition's shift run (make signoff).

# NOISE CURES
# The repair buffers nets over and into the partitions against switching
# neighbours, which neither sign-off nor a limit of the specification asks for.
# At global routing that took 7,226 buffers on 7,115 nets of release 1.1's top.
set_signoff_parts -noise_cures 0

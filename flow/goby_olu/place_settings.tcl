# PORT BUFFERS
# Every port keeps the buffer that placement gives it, because timing repair
# would otherwise take some out and sign-off wants one at each port that switches.
set_opt_config -keep_port_buffers 1

# REPAIR SETTINGS OF THE LAYOUT TOOL
source $::env(TOP_PNR_SETTINGS)

# SPARE CELLS
# The islands are placed once the chains are stitched and the pins are placed,
# and fixed before global placement, so the logic flows around them.
source $::env(TOP_SPARES_TCL)

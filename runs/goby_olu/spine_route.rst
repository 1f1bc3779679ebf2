Spine height at global route
============================

The spine carries the crossbar's lane buses, the wake buses, the releases, the control and the scan wires between
the two partition rows. ``make top-spine`` routes the placed top globally (layers M2 to M7, the platform's 25%
adjustment) and counts, at a vertical cut through the spine at every channel and at the middle of every column,
the nets whose guides span the cut on each horizontal layer (``flow/goby_olu/spine_route.tcl``).

On the latest placement (run F of the first placement, spine 40.23 um), the busiest cut is the channel between
columns 0 and 1::

    spine cut x   83.27 um:  934 nets  M2 397  M4 382  M6 234
    spine tracks M2 1042
    spine tracks M4 838
    spine tracks M6 629

The global router put its tightest area at (257.6, 109.4) to (259.9, 111.7) um, at 100% of what detailed routing
can fill, and no part of the die above 100% (the tools' log excerpts, section Spine height at global route).

The count is close to the plan's estimate of about 860 long signals, and the busiest cut moves between the channels
from run to run. M4 is the fullest layer there, at 46% of its tracks, M6 at 37% and M2 at 38%. The final global
route had no overflow. Run D, on the same spine, had 891 nets at its busiest cut and three gcell edges over by one
track, all at the mouth of ``u_bank6``'s pins, not in the spine's body.

The netlist and abstract of run D were also placed and routed with two lower spines (the last row is run F, on a later
netlist and abstract):

============  ==========  ===============  ===============  ==================
spine (um)    die y (um)  busiest cut      overflow edges   worst slack (ps)
============  ==========  ===============  ===============  ==================
30.24         232.20      868 nets         12               +28.1
34.02         235.98      858 nets         0                +75.1
40.23         242.19      891 nets         3                +22.5
40.23 (F)     242.19      934 nets         0                +14.5
============  ==========  ===============  ===============  ==================

A 30 um spine already overflows before the clock trunks, hold buffers and scan wiring arrive, which is the case of
the plan's review. We keep 40 um for now, which leaves room for the designed clock trunk along the spine on M6 and
M7 with its double-width rule. A 34 um spine routed without overflow, so the height can come down by about 6 um once
the trunk is in and routes clean. It was not lowered, and the final layout keeps the 40.23 um spine.

Not checked: detailed routing, the clock trunk's own tracks, and the final RTL and abstract. The worst slack column
shows placement noise rather than an effect of the spine.

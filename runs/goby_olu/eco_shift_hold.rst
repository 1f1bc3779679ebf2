Shift hold ECO on the routed top
================================

The top ``goby_olu`` holds the eight ``olu_bank`` partitions as blocks. In shift
mode the partitions of stagger groups 1 to 3 (``u_bank2`` to ``u_bank7``) take
their chain inputs ``scan_in[32]`` to ``scan_in[127]`` straight from the ports,
through the port buffer and at most a repair buffer or two, with no register at
the top.

Cause
-----

The shift constraints time these inputs from the clock pin of the column's
partition with a minimum input delay of 0 ps. Inside the partition its own tree
puts the scan flops some 100 to 170 ps after that pin, and the partition's view
carries that as hold time at its ``scan_in`` pins, so the short path from the port
misses hold. The flow's own repair times the flow constraints, where these paths
are not seen, and so it never padded them.

The first top sign-off reported:

.. code-block:: text

   fail hold/shift/SS: -0.025398 ns (at least 0), scan_in[98] to u_bank6/scan_in[2]; 4 of 29960 endpoints miss, by 0.06334 ns in all
   fail hold/shift/TT: -0.038206 ns (at least 0), scan_in[98] to u_bank6/scan_in[2]; 27 of 29960 endpoints miss, by 0.3573 ns in all
   fail hold/shift/FF: -0.047812 ns (at least 0), scan_in[98] to u_bank6/scan_in[2]; 61 of 29960 endpoints miss, by 1.257 ns in all

Fix
---

We added a stage ``top-eco`` between the route and final stages. It starts from
the route stage's database and writes its result as the flow variant ``eco``,
from which the final stage now builds the DEF, GDS, netlist and SPEF. The stage
reruns when the shift constraints, the partition views or its script change.

- The session reads ``shift.sdc`` with the tree marked as built, at the fast
  corner with the partition's fast view, and extracts the routed wires.
- Every partition chain input of groups 1 to 3 with less than 20 ps of hold slack
  gets a ``BUFx2_ASAP7_75t_R`` of its own in front of the pin, then delay cells
  (``HB1xp67`` to ``HB4xp67``) in front of that buffer, sized to the shortfall
  and added in rounds until the margin is met on estimated wires.
- Fillers are removed, every cell of the routed layout is locked while the new
  cells are legalised, and the script stops if any old cell moved.
- The touched nets lose their wires and are routed again incrementally, and the
  fillers go back.

The check on moved cells was seen to stop the stage once, on a run that shifted
one old cell by hand after legalisation.

Two points are not obvious:

- ``shift.sdc`` took the partition clock pin as reference only where the mean
  clock arrival had one corner. With the slow and fast corners loaded together it
  fell back to ideal-clock delays, which read these paths about 190 ps worse than
  sign-off does. The session therefore held the fast corner alone, where the
  paths are shortest, and the slow and typical corners were left to sign-off.
  Both changed later. The shift constraints now take the partition pin in every
  session, and the ECO reads both corners (record of shift hold in the flow's
  own repair).
- A first try put the delay cells directly on the pins. Sign-off then failed the
  slew limit at SS on ``scan_in[15]`` of four partitions (0.3236 ns against
  0.2017 ns), because that pin loads 13.6 fF. The buffer at each pin cured it.

The stage padded 84 nets with 155 cells (84 buffers and 71 delay cells). The
session read -46.5 ps at FF before and +15.1 ps after routing, and the router
ended with no violations.

Results
-------

Before is the first top sign-off. After is
``signoff run signoff/goby_olu.toml --only slack,electrical,routing,placement --out build/eco_top/timing``
on the final outputs of the stage, with the same 0 ps input minimum in ``shift.sdc``.

==============================  =====================  ====================
check                           before                 after
==============================  =====================  ====================
shift hold SS                   -25.4 ps, 4 misses     +3.7 ps
shift hold TT                   -38.2 ps, 27 misses    +2.9 ps
shift hold FF                   -47.8 ps, 61 misses    +4.2 ps
chain inputs, shift hold SS     -25.4 ps               +94.6 ps
chain inputs, shift hold TT     -38.2 ps               +48.3 ps
chain inputs, shift hold FF     -47.8 ps               +10.5 ps
chain inputs, func setup SS     +287.9 ps              +279.9 ps
func setup SS                   +100.0 ps              +100.0 ps
func hold FF                    +11.5 ps               +11.5 ps
capture hold SS                 +3.7 ps                +3.7 ps
shift setup SS                  +76.3 ps               +76.3 ps
electrical                      pass                   pass (19 of 19)
placement                       pass                   pass (4 of 4)
routing                         pass                   pass (6 of 6)
==============================  =====================  ====================

The worst shift hold after the ECO is ``s_axi_awaddr[7]`` to
``u_csr.write_word[5]``, the same path as in capture, which the ECO does not touch.

Not checked
-----------

- Only slack, electrical, routing and placement were run on the new layout.
  Equivalence, DRC, crossings, power and the other checks of a whole sign-off
  were not rerun.
- The chain inputs keep 10.5 ps of hold slack at FF against the 20 ps aimed for,
  because the routed wires came out shorter in delay than the estimate.
- During the work ``shift.sdc`` briefly gave the chain inputs a 100 ps minimum.
  With that constraint the unpadded layout passed shift hold on its own (chain
  inputs +52.2 ps at FF, ``build/eco_top/timing_before``), and the stage then
  padded nothing. The figures above are for the 0 ps minimum that the file held at this run.

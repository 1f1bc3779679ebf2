First power grid and its static drop
====================================

The grid of ``flow/goby_olu/pdn.tcl`` has the top's own M1/M2 rails and M5/M6 straps for its cells, M7 straps over
the whole die, and an M8/M9 mesh whose straps each cover half of their layer (1.6 um straps, one VDD and one VSS in
every 6.4 um). Vias run at every crossing down to M7, to the partitions' M6 supply straps and to the top's M6 grid.
Bumps sit on a 50 um array, VDD and VSS alternating as a checkerboard, and each is fed as the M9 straps of its net
under its 16 um pad: ``flow/goby_olu/bumps.tcl`` writes those feed points into ``flow/goby_olu/bumps.tsv`` (layer,
x, y per net), which the sign-off configuration can take as ``power.sources``.

The check runs in the floorplan stage (``flow/goby_olu/grid_check.tcl``) with ``analyze_power_grid``, static, at
0.70 V, from the bump feed points. The current is an estimate: each partition draws 30 mW, the upper end of its
estimate, and the top's placed cells share the rest of the unit's 250 mW by area. The floorplan has no placed
cells, so there the partitions alone draw (240 mW), and the placement stage repeats the check with all 250 mW. M8 and
M9 were given 8.4e-3 and 8.9e-3 with ``set_layer_rc``, because the platform gives them none.

The same floorplan was also run with narrow M8/M9 straps (0.4 um in the same 6.4 um pitch) to see what the half
coverage buys:

=================================  ===========  ===========  ==========
run                                VDD drop     VSS drop     load
=================================  ===========  ===========  ==========
narrow straps, floorplan           3.17%        3.35%        240 mW
narrow straps, placed              3.20%        3.37%        250 mW
half coverage, floorplan           0.98%        1.08%        240 mW
half coverage, placed              0.99%        1.08%        250 mW
half coverage, stand-in abstract   0.92%        0.67%        240 mW
=================================  ===========  ===========  ==========

From the placed run with half coverage::

    Bumps: 7 x 5 at 50 um, 188 VDD and 168 VSS feed points
    Grid load: 8 partitions at 30.0 mW, 32510 placed top cells sharing 10.0 mW
    Worstcase IR drop: 6.93e-03 V
    Percentage drop  : 0.99 %
    Worstcase IR drop: 7.57e-03 V
    Percentage drop  : 1.08 %

The narrow mesh misses the top's share of 2.0% by a wide margin, as the review of the plan predicted. The mesh with
half coverage leaves about half of the share unused, so placement went on with it. The rows without a note are on
the preliminary abstract, and run F of the first placement read the same 0.99% and 1.08%.

These figures are estimates. The current is not a workload's, the partitions are abstracts whose current enters at
their M6 straps (their own grid adds the partition's 0.4% share), and the resistances are those of our analysis, not
sign-off's. Not run yet: sign-off's ``ir`` check, the shift workload, and the spacing and via rules of the M6-M7 and
M8-M9 arrays in the deck (the cut pitches are set as the kit needs).

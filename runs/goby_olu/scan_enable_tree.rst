Scan-enable tree of the top
===========================

The top's cell table counts 439 scan-enable tree cells in release 1.2 and 692 in release 1.3. The spare flops
added in release 1.3 take their scan enable from their island's tie cell and are not on the tree. We traced the
tree in the final netlists and in the layout databases of each stage to find where the 253 cells went and which
step made them. No layout was changed.

Runs named here:

- release 1.3: release run 8 at ``e5f0fad`` (tag ``v1.3``), its final netlist and the databases and logs of
  its stages;
- release 1.2: rebuilt from ``f397d77``, which follows tag ``v1.2`` (``e84dcdf``) with the same RTL,
  constraints and layout scripts.

The tree is taken as ``scripts/cell_count.py`` takes it, from the ``scan_en`` port through every buffer and
through the inverters that a repair named. Our trace of the final databases gives the cell table's 439 and 692
exactly.

Where the cells are
-------------------

============================================  ============  ============
final tree                                    release 1.2   release 1.3
============================================  ============  ============
cells                                         439           692
buffers, inverters                            332, 107      605, 87
named by the timing repair (``rebuffer``)     433           689
named by the design repair (``load_slew``)    5             2
port buffer (``input``)                       1             1
area                                          61.0 um2      95.0 um2
in the spine                                  272           368
in the east cap                               125           283
in the channels                               36            29
in the west strip                             6             12
stages that drive loads                       366           454
inner stages                                  73            238
inner stages with a single stage below        24            99
median loads of a stage that drives loads     32            20
stages to a partition's ``scan_en`` pin       5 to 11       7 to 11
mean stages to a top scan flop                9.9           10.9
============================================  ============  ============

Most of the growth is in SLVT buffers of the sizes BUFx3 (15 to 166) and BUFx12f (22 to 75). The loads are the
same in both releases.

=========================================  ============  ============
loads of the tree                          release 1.2   release 1.3
=========================================  ============  ============
SE of the top's scan flops                 9,371         9,570
the same, behind a synthesized inverter    199           0
SE of the top's clock gates                81            81
``scan_en`` of the partitions              8             8
group clock muxes (AO22 A2 and B2)         6             6
lockup latches, spare flops                0             0
=========================================  ============  ============

In release 1.2 the repair had used the three synthesized select inverters of the group shift muxes
(``u_clock_reset.g_group[n].u_shift_mux.u_select_inv``) as stages of the tree, with 10 of its own cells and
199 scan flops behind them. The cell count stops at a synthesized inverter, so those 10 cells are not in the
439. Those inverters are gone from release 1.3's final netlist, and nothing of the tree lies behind a
synthesized cell. Counted alike, the tree grew from 449 to 692 cells (+243).

Which step made them
--------------------

The tree is built during global placement, in cells named ``rebuffer`` as the timing repair names them. The
design repair at the end of placement adds a few more. The repair after the clock tree
(``flow/goby_olu/post_cts.tcl``) then rebuilds it. Later steps keep the same cells and only resize some of them
(95 in release 1.2, 22 in release 1.3).

=====================================  ============  ============
tree after each stage                  release 1.2   release 1.3
=====================================  ============  ============
global placement                       566           583
placement, after the design repair     573           588
clock tree and its repair              439           692
global route and its repair            439           692
final, after the hold ECO              439           692
=====================================  ============  ============

Placement left both releases with about the same tree. The repair after the clock tree took 143 cells out of
release 1.2's and added 9. In release 1.3 it took 328 out and added 432, of which 236 went into the east cap
and 179 into the spine.

The repair aims at a setup margin of 50 ps over the three modes, and the two releases came to it from
different states. The flow's own report before the repair reads:

.. code-block:: text

   release 1.2
   [INFO FLW-0291] 4_cts_before_repair setup slack, func: 24.7 ps at u_repacker.launch_valid$_SDFF_PP0_/D
   [INFO FLW-0291] 4_cts_before_repair setup slack, shift: 56.1 ps at u_repacker.u_launch_gate.u_icg/SE

   release 1.3
   [INFO FLW-0291] 4_cts_before_repair setup slack, func: -90.6 ps at u_gather.rank[11]$_SDFF_PP0_/D
   [INFO FLW-0291] 4_cts_before_repair setup slack, shift: 18.5 ps at u_bank0/scan_en

and after it:

.. code-block:: text

   release 1.2
   [INFO FLW-0291] 4_cts setup slack, shift: 64.5 ps at u_bank0/scan_en

   release 1.3
   [INFO FLW-0291] 4_cts setup slack, shift: 97.1 ps at u_bank1/scan_en

In release 1.2 the scan-enable paths met the margin in shift before the repair, which found 5 endpoints to
fix, and its buffering pass mostly took cells out of the tree. In release 1.3 the paths to the partitions' pins
were at 18.5 ps in shift, under the margin, func missed by 90.6 ps, and the repair found 26 endpoints to fix.
Its sizing pass (3,529 cells in the whole design) left 134 endpoints under the margin, the worst at
``u_bank0/scan_en``, against 4 in release 1.2. Its buffering pass then removed 1,223 and inserted 1,306
buffers across the design, against 839 and 894 in release 1.2, and rebuilt the tree with more and smaller
stages. The repair ended 47 ps above the margin at the partitions' pins.

Cause
-----

No setting of the scan-enable buffering or of the repairs changed between the releases. Apart from the
checks of the abstracts and views, the flow's differences from ``f397d77`` to ``e5f0fad`` are the spare islands
at both levels and their checks. Two inputs of the repair changed with them:

- The top's 60 spare islands are placed and fixed before global placement. 22 of them lie in the spine and 13
  in the east cap, where 94% of the tree and all but 316 of the 9,570 scan flops sit. Placement then left the
  tree 9 to 12 stages deep to the partitions' pins, against 6 to 9 in release 1.2.
- The partition's new layout put a heavier load and a later setup time on its ``scan_en`` pin. In the slow
  view the pin capacitance rose from 7.65 fF to 9.08 fF, and the setup time at the table's first point from
  97.4 ps to 108.0 ps (rise) and from 90.7 ps to 101.6 ps (fall).

Together they left the paths to the partitions' ``scan_en`` pins under the margin before the repair, and the
repair grew the tree to meet it. The spare flops play no part. Their SE pins are tied low in each island and
none of them is a load of the tree.

The 253 cells cost 34.0 um2, 0.56% of the top's 6,080 um2 of cells. ``scan_en`` is held low in functional
operation, so they add leakage and no switching power. After the repair the tree had 47 ps more slack in
shift than the margin asks.

Fix
---

None is proposed for release 1.3, because the tree meets timing in every mode and its cost is small. The
cell table should note that release 1.2's 439 leave out 10 cells behind synthesized inverters.

Not checked
-----------

- The link from the spare islands to the worse state before the repair was reasoned, not measured. A run of
  release 1.3's top without its islands, on the same partition view, would show how much each of the two
  inputs above contributes.
- The repair's log counts its moves for the whole design. How many of the removed and inserted buffers of each
  pass were on ``scan_en`` was taken only from the databases before and after the stage.
- The tree's slack at sign-off was not broken out. The flow's report after global routing reads 99.0 ps in
  shift at ``u_bank1/scan_en`` for release 1.3 and 60.1 ps at ``u_bank0/scan_en`` for release 1.2, and both
  releases pass sign-off in every mode.

Hold recovery of the top
========================

Release 1.1's top carried about 27,000 cells that the flow added to some 26,000 synthesized ones, 10,598 of
them hold buffers. We counted them by class with ``scripts/cell_count.py``, traced each class to its cause, and
changed the flow where a cause was found. The function, the partition, the RTL, the pins and the outline stay
as in release 1.1.

Runs named here:

- release 1.1: the final top of tag ``v1.1``, rebuilt from that tag;
- b0: the top flow of release 1.1 (tag ``v1.1``) on revision 2's RTL, as it stood on main before this work;
- dev runs: single changes made on b0's placement, each through the clock tree and global routing;
- r1: the flow of commit ``af51dc1`` to the final database, with a whole sign-off run of the top;
- release run 4: one ``make signoff`` from a clean checkout of ``a309e1b``, before the pins were fixed;
- release run 5: one ``make signoff`` from a clean checkout of ``38f83e0``;
- release 1.2: release run 6, one ``make signoff`` from a clean checkout of ``e84dcdf`` (tag ``v1.2``), which
  differs from ``38f83e0`` in the views' check alone.

Baseline
--------

``scripts/cell_count.py`` on release 1.1's final netlist gives the figures that the change plan started from.
The synthesized count is taken by instance name, so it leaves out 220 cells that the layout removed or rebuilt,
and the 62 tie copies stand apart.

==========================  ===========  ===========  ===========  ===========
class                       release 1.1  b0           r1           run 4      
==========================  ===========  ===========  ===========  ===========
synthesized                 25,747       26,113       25,993       25,991
hold buffers, repair        10,583       10,057       3,514        3,592
hold cells, post-route ECO  37           37           634          707
design repair               6,800        7,211        234          228
timing repair               6,188        5,834        4,687        4,698
port buffers                2,645        2,593        2,674        2,676
clock trees                 1,518        1,530        1,277        1,277
scan-enable tree            1,140        1,035        564          634
top cells in all            55,006       54,473       39,635       39,866
==========================  ===========  ===========  ===========  ===========

====================================  ==============  ==============  ==============  ==============
hold buffers by what they feed        release 1.1     b0              r1              run 4       
====================================  ==============  ==============  ==============  ==============
scan links of the top's chains        6,390           6,017           86              91
register data inputs                  3,654           3,487           3,591           3,740
partition pins (scan ports)           191             197             385             387
output ports                          335             340             13              18
scan links with a hold buffer         4,163 of 9,570  4,220 of 9,570  64 of 9,570     62 of 9,570
data inputs with a hold buffer        2,101 of 9,651  2,252 of 9,651  2,115 of 9,651  2,198 of 9,651
====================================  ==============  ==============  ==============  ==============

Release 1.1's rows match the change plan's count to within one link, once the partitions' scan ports are
taken apart from the input ports.

Scan links
----------

Before the change the top's chains were stitched by place after global placement, in west-to-east stripes.
The tree builder later put neighbours of a chain on different leaf buffers, and on a prototype of b0 after the
tree, 3,446 scan inputs were under the 10 ps margin at FF, nearly all between registers behind different clock
gates. ``flow/goby_olu/scan_restitch.tcl`` now runs after the clock padding and before the repair. It walks
group 0's tree depth first, takes the flops of each leaf net nearest first, cuts the order into pieces of the
old chains' lengths, gives the pieces to the old chains from west to east, and turns each piece so that its
ends lie nearer its ports. A chain that ended behind a lockup latch keeps the latch, now clocked from the new
last flop's leaf net.

.. code-block:: text

   [INFO FLW-0304] Restitched 9570 flops on 694 leaf clock nets into 41 chains (4 run backwards):
   8840 of 9529 links on one leaf net, 28 buffers of old links removed.

On b0's placement the repair after the tree then added 2,184 hold buffers for 844 ends, against 5,670 for 4,311
ends. The first version left the ends where they fell, and the scan outputs in func then read -245.9 ps of
setup before the repair, since a piece could end 100 um or more from its port; turning the pieces brought the
worst to -69.8 ps, which the repair closes. A first run also stopped on a link that the placement's timing
repair had made with a pair of inverters; the tracer now follows inverters as well as buffers.

Group 0's tree
--------------

Every register tap and every clock gate of group 0 was padded on its own after the trunk. On b0, 77 gates
took 1 to 10 stages each, so two registers behind different gates of one station shared the tree only down to
the gate tap's own tree. ``clock_pad.tcl`` now puts the padding that all branches of a station need into one
chain ahead of the station's register and gate taps (``clock_share_*``), and each tap and gate takes only the
rest on its own branch. The target and the stage delay are as before.

.. code-block:: text

   trunk_g0_net_0    shared   15
   trunk_g0_net_1    shared    8
   trunk_g0_net_2    shared    6
   trunk_g0_net_3    shared    1

Station 3 shares a single stage because the launch register's gate, with 2,086 sinks behind it, needs only
that one. With the chains restitched, the repair after the tree fell from 2,184 to 1,566 hold buffers. Arrivals
before and after, from the flat clock measurement:

================================  ====================  ====================
figure                            release 1.1           r1
================================  ====================  ====================
insertion delay, SS and FF        510.7 ps, 327.5 ps    524.3 ps, 335.0 ps
core skew, SS and FF              35.8 ps, 36.0 ps      33.9 ps, 33.3 ps
group 0 skew, SS and FF           35.8 ps, 32.6 ps      33.9 ps, 28.5 ps
groups 1 to 3 skew, SS and FF     17.5 ps, 11.7 ps      17.5 ps, 11.7 ps
group edge spacing, SS and FF     1,148.9 ps, 1,190.9   1,152.7 ps, 1,192.4
padding stages                    596                   317 on branches, 30
                                                        shared
================================  ====================  ====================

Insertion delay rose by 14 ps because the shared chains could not follow each branch to the stage, and the
padding target is the latest branch's arrival. It stays 71 ps under the limit.

Hold margins
------------

The repairs after the tree and after global routing used a margin of 10 ps, and by default the layout tool
also pads ends that meet the margin narrowly. On b0's placement with the two changes above, the repairs added
4,227 hold buffers with that default and 1,867 with only the missing ends padded, at the same margin. The
project now pads missed ends only (``tools/goby_olu.inc.mk``), so the margin is what the ends get, and each
margin is derived from the gap between the flow's timing and sign-off's at FF, end by end on b0's layout (flow
slack minus sign-off slack, for ends the flow read between 10 and 30 ps):

=================================  ===========  ===========  ===========  ===========
gap at FF                          func         shift        capture      margin
=================================  ===========  ===========  ===========  ===========
global routes, 99th percentile     4.8 ps       5.2 ps       5.0 ps
global routes, ends over 10 ps     32 of        42 of        40 of        15 ps
                                   10,847       10,936       10,882
extracted, paths from registers    5.6 ps max   8.9 ps max   8.9 ps max   14 ps (ECO)
extracted, paths from input ports  6.8 ps max   19.0 ps max  19.0 ps max  24 ps (ECO)
=================================  ===========  ===========  ===========  ===========

Each margin is the 5 ps hold goal of sign-off plus the gap. The repairs aim at 15 ps, which leaves the few
dozen ends that global routes read over 10 ps late to the ECO. The ECO on extracted wires pads every end short
of 14 ps in any mode at either corner, and 24 ps on paths from input ports, whose larger gap we have not traced
to its cause. b0 itself met the 10 ps
margin in the flow and read +4.95 ps in sign-off (shift and capture at FF, ``s_axi_araddr[5]`` to
``u_csr.read_word[3]``).

On r1 the same comparison gave at most 10.3 ps on extracted paths from registers and 15.9 ps from input ports,
and sign-off read +11.3 ps.

The old shift-hold ECO padded only the partitions' chain inputs. ``eco_hold.tcl`` takes every end of every mode,
buffers a partition pin before its delay cells, pads an output port at its port buffer, and leaves the
forwarded clock ``axi_clk_out`` to sign-off, because no cell on its way can mend it. Cells taken off a shared net
speed its other loads, so the ECO takes new short ends in later rounds.

.. code-block:: text

   eco: 413 ends under a margin of 14.0 ps, 24.0 ps from input ports; worst hold -2.3 ps (shift) at u_bank5/scan_in[7]
   eco round 1: 413 ends under the margin
   eco round 2: 147 ends under the margin
   eco round 5: 0 ends under the margin
   eco: 634 cells at 502 pad points
   eco after: worst hold 14.2 ps (func) at u_repacker.launch_data[1800]$_DFF_P_/D

Design and timing repair
------------------------

- Load buffers (``load_slew``), 7,211 on b0: the repair after global routing reported 7,902 nets into or over
  the partitions that need sharper edges and put 7,226 buffers on 7,115 of them. That is the layout tool's cure
  against switching neighbours, which neither sign-off nor a limit of the specification asks for. It is turned
  off (``tools/goby_olu_pnr.tcl``). On b0's tree the repair after global routing then added 7 buffers on 5 nets,
  and the flow's setup slack after global routing rose from +46.3 ps to +111.2 ps. On r1, 234 load buffers
  stay, from 60 slew misses found at placement (290 buffers on 261 nets there) and one after global routing.
- Timing-repair buffers (``rebuffer``), 4,687 on r1: 5,143 were placed by the timing-driven placement, whose
  worst slack was -209 ps at that point, and the repair after the tree added 745 and removed some. They sit on
  the spine's long nets, from the gather entries, the release hashes and the crossbar's lookup registers to the
  partitions, and on the logic between them. We tried letting the flow size the scan flops, which are all
  ``SDFHx1`` and which the platform's list bars from repair: 583 flops grew, load buffers fell from 229 to 71,
  but timing repair rose from 4,687 to 4,822 and hold buffers from 3,514 to 3,791 at global routing, so the
  list stays as it is.
- The scan-enable tree (564 cells) drives 9,570 scan flops, 81 clock gates and the eight partitions, and was
  1,035 cells on b0, 270 of them load buffers.
- Port buffers (2,674) stay: sign-off wants a buffer at each port that switches.

Sign-off
--------

r1 is the flow of commit ``af51dc1`` with the partition of the same commit. Its whole run of the top failed two
checks. ``record`` failed because the figures had moved from release 1.1's recorded ones (cell area 5,968 against
7,340.1 um2, setup +57.3 against +85.6 ps), which a release run records anew. ``clocks`` failed on port skew:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.25309 ns (at most 0.05555), u_clock_reset.axi_divide$_SDFF_PP0_/CLK at 0.209,
   mean 0.4621; 1 of 2768 port registers over

The restitch had put the AXI divider, which is clocked ahead of the rest by design, last on chain 130, so it
launched the path to ``scan_out[130]``, which func times against a port budget. The restitch now keeps the
divider off both ends of a chain (commit ``e034770``). Every other check passed, the goals included (cell area
5,968 um2, functional peak power 207.23 mW). The sign-off figures of the release are in the README and in
``runs/signoff.csv``. r1 read:

=====================================  ======================  ==================  ==================
figure                                 b0 (slack check only)   r1                  run 4      
=====================================  ======================  ==================  ==================
setup, worst mode, SS                  +59.7 ps (shift)        +57.3 ps (func)     +68.8 ps (func)
hold, worst mode, FF                   +4.95 ps (shift)        +11.3 ps (func)     +10.6 ps (all)
cell area                                                      5,968 um2           5,982.6 um2
functional peak power                                          207.23 mW           207.26 mW
hold buffers in all, on scan links     10,094, 6,017           4,148, 86           4,299, 91
top cells                              54,473                  39,635              39,866
=====================================  ======================  ==================  ==================

Release run 4 gave SIGNOFF PASS at both levels with every goal met, and its ECO padded 443 ends with 707 cells.
The restitch moved the divider from the end of chain 130 to the second-last place, and every other figure moved
by little against r1.

Same block for the chip
-----------------------

Release run 4's abstract did not keep release 1.1's pins. ``make top-lef-compare`` against release 1.1's
``goby_olu.lef`` found the outline, the pin set, the pin order, directions and uses equal, but 2,562 pin shapes
moved:

.. code-block:: text

   DIFF pin shape: pin axi_clk_out: reference only ['M7 RECT 80.896 0.000 80.928 0.069'],
   new only ['M5 RECT 80.928 0.000 80.952 0.084']
   DIFF pin shape: pin frag_data[0]: reference only ['M4 RECT 0.000 123.264 0.084 123.288'],
   new only ['M4 RECT 0.000 129.600 0.084 129.624']
   LEF COMPARE FAIL

The pin placer orders the pins inside their regions by the placement, and the new placement (without the
noise cures) gave it another order. The pins are now fixed before the placer runs, each with the shape that
release 1.0's final DEF gives it (``flow/goby_olu/pins_release.tsv``, written by ``scripts/pin_table.py``
through ``make top-pins-release``; ``io_pins.tcl`` applies it). A first try replayed release 1.0's own
``place_pin`` calls, and 1,375 pins came out one nanometre longer, because a pin's centre is given in microns;
the table sets each rectangle in database units instead. Release run 4 is therefore not the release.

With release 1.0's pins the placement changed again, and sign-off setup fell to +36.6 ps (slack check only, on
``u_repacker.fill[2]`` to ``u_gather.rank[15]``), under the goal of +50 ps. The repairs aimed at 0 ps of setup,
and the flow read +17.9 ps on that path after global routing. They now aim at the goal itself
(``SETUP_SLACK_MARGIN`` = 50 ps), since the flow read setup 10 to 20 ps worse than sign-off on every layout of
this work; the next layout read +84.7 ps in sign-off, and release run 5 is built with both changes.

What was not done: the timing-repair buffers keep their cause, setup on the spine at 900 MHz, and no change
of the placement was tried against it. The flow's timing of the forwarded clock's hold is known to be wrong in
a two-corner session and is left to sign-off.

Release run 5
-------------

Release run 5 (commit ``38f83e0``) gave SIGNOFF PASS at both levels with
every goal met: setup +84.7 ps, hold +9.7 ps at FF in every mode, cell area 5,911.3 um2 and
207.33 mW in the functional peak. The top holds 3,809 hold buffers, 95 of them on
67 scan links, and 8,839 of 9,529 links join flops on one leaf net. Its ECO padded
473 ends with 650 cells, and its abstract compares equal to release 1.1's:

.. code-block:: text

   reference  MACRO goby_olu SIZE 336.690 BY 242.190, 2878 pins, 7 OBS shapes
   new        MACRO goby_olu SIZE 336.690 BY 242.190, 2878 pins, 7 OBS shapes
   compared   3413 pin shapes in 3234 ports, 7 OBS shapes
     pin order      0
     pin shape      0
   LEF COMPARE PASS

Release run 6
-------------

Release run 6 is one ``make signoff`` and one ``make handoff`` from a clean clone of commit ``e84dcdf``, which
differs from ``38f83e0`` in the views' check alone (``runs/goby_olu/views.rst``). It took 66 minutes for
``make signoff`` and 6 for ``make handoff``. Every sign-off figure and every figure of the project's checks came
out as in release run 5, the ECO included (473 ends, 650 cells), and the hand-off was collected.

The gap on paths from input ports was measured again, on release run 6's final database. The flow's session
(both corners, the three modes, wires extracted as the ECO extracts them) was compared end by end with sign-off's
hold at FF, for the ends that the flow reads between 10 and 30 ps:

================================  ===========  ===========  ===========
flow minus sign-off at FF         func         shift        capture
================================  ===========  ===========  ===========
paths from registers, max         5.9 ps       7.5 ps       7.5 ps
paths from input ports, max       1.7 ps       4.9 ps       1.3 ps
ends compared                     8,658        8,808        8,787
================================  ===========  ===========  ===========

On this layout the input ports read no later than the registers do. In shift the flow's SDC picks another
reference register for the port budgets than sign-off does (``u_router.release_set[50]`` against
``u_gather.g_queue[0].count[2]``), since it looks for the register nearest the mean at both corners at once.
Sign-off puts the two 0.6 ps apart, so the choice explains none of the gap. Several input ends read more hold in
sign-off than in the flow, for example ``frag_data[237]`` at +31.1 ps against +24.2 ps. The 19 ps of the first
layout was not measured again, because its database was not kept, and its cause stays untraced. The ECO keeps
its 24 ps margin on input ports.

Clock trunk and tap padding
===========================

The top's clock is built in ``make top-cts`` by two hooks around the tree builder. Before it,
``flow/goby_olu/clock_trunk.tcl`` places the clock entry and the trunk, and moves every sink to a tap. The tree
builder then makes only the leaf trees (``clock_tree_synthesis -clk_nets`` on the tap nets, the clock gates' outputs
and the AXI clock mux output). After it, ``flow/goby_olu/clock_pad.tcl`` pads every tap and clock gate to a common
arrival, and the flow constraints are read again for timing repair.

Structure
---------

- The four group mode muxes, the three shift muxes and one buffer for each clock port sit at the southwest corner.
  Placement had timed the scan clocks as data and buffered them; those buffers are removed.
- Groups 1 to 3 reach their mode mux through a shift mux and group 0 does not. An AO22 that always passes
  ``scan_clk0`` stands in front of group 0's mode mux, so all four groups pass the same two cells in shift and
  capture.
- Each group's trunk runs up the west strip to the middle of the spine and east along it, a buffer
  (``BUFx16f`` SLVT) every 100 um, on M6 and M7 at twice the width and spacing (``create_ndr``, ``assign_ndr``,
  ``set_net_routing -layers M6-M7``). Group k ends at column k's clock pins. Group 0 goes on into the east cap and
  splits north and south. There are 20 trunk buffers in all.
- Column k's two partition clock pins share one tap on the spine between them. Group 0's registers and its clock
  gates have separate taps at their nearest station, so registers behind a gate can be padded apart from the rest.
- The AXI clock divider, its output inverter and the AXI clock mux sit side by side with stronger cells
  (``SDFHx4``, ``INVx4``). The divider has a tap of its own. In the scan modes the mux takes that tap through as many
  stages as the divider and inverter take in ``func``, so the AXI registers keep their place in the tree in every
  mode.

Padding
-------

Every tap and every clock gate is padded, with ``BUFx2`` SLVT stages in front of it, to the latest mean arrival
before padding. A partition pin counts with the partition's own tree, 170 ps at the slow corner and 105 ps at the
fast one (from the partition's final report, 148 to 204 and 91 to 127 ps). The target stays put through three
passes, and later passes take stages out where an earlier one went past it. The forwarded clock's port buffer is
balanced to the mean of the AXI registers.

From the log of the latest run (``build/goby_olu/snapshots/final10``)::

    [INFO FLW-0272] Clock trunk: 20 stations at 100 um, taps partition 4 divider 1 registers 4 gates 3; 89 nets for the leaf trees.
    [INFO FLW-0282] Clock padding pass 0: target 492.7 ps, 367 stages changed.
    [INFO FLW-0283] Clock padding: 13.4 ps a stage of BUFx2_ASAP7_75t_SL.
    [INFO FLW-0282] Clock padding pass 1: target 492.7 ps, 189 stages changed.
    [INFO FLW-0282] Clock padding pass 2: target 492.7 ps, 34 stages changed.
    [INFO FLW-0286] AXI clock mux scan input: 6 stages; AXI registers -8.2 ps from the mean of the others in capture, 38.6 before the correction.
    [INFO FLW-0284] Clock padding: 565 stages in all.

The AXI registers' mean (103 sinks) ends at 487.2 ps at the slow corner and the forwarded clock's port at 559.4 ps,
70 ps later as set. The divider's own clock pin is early on purpose, by its clock-to-output, the inverter and the
mux. In the scan modes the divider is a plain scan register, and sign-off's ``clock_skew_ns`` (0.29 ns) is the gap
between its clock pin and the mean of the others there.

Arrivals by group
-----------------

Clock arrival at the registers and partition pins on the routed database, with the parasitics that the final report
extracts (``6_final_clock_groups.rpt``). The slow figures are the latest arrivals with the late derate and the fast
figures the earliest with the early derate. Partition sinks include the partition's own tree, and the last column
is the arrival at the partition pins without it.

=====  ======  =====  ============  ===========  ==========  ======================
group  corner  sinks  first (ps)    last (ps)    skew (ps)   partition pins (ps)
=====  ======  =====  ============  ===========  ==========  ======================
0      SS      9467   479.9         509.3        29.3        323.8
0      FF      9467   246.9         274.9        28.0        165.8
1      SS      2      495.5         495.5        0.1         325.5
1      FF      2      275.5         275.6        0.1         170.6
2      SS      2      492.5         492.5        0.0         322.5
2      FF      2      279.4         279.4        0.0         174.4
3      SS      2      489.0         489.0        0.1         319.0
3      FF      2      278.3         278.3        0.0         173.3
all    SS      9473   479.9         509.3        29.3
all    FF      9473   246.9         279.4        32.6
=====  ======  =====  ============  ===========  ==========  ======================

The limits are 595 ps of insertion delay and 100 ps of core skew at both corners. Group 0 holds 9,465 registers
(counted through their clock gates) and the two partitions of column 0. The 103 AXI registers and the divider are
not in these rows. Groups 1 to 3 hold only their two partition pins, because every top register is on group 0.
After global routing the same report read 26.7 ps of skew at SS and 31.8 ps at FF.

How it got there
----------------

=====================================================  ============  ==========  ==========  ========
run                                                    last SS (ps)  skew SS     skew FF     stages
=====================================================  ============  ==========  ==========  ========
A: 50 um pitch, RVT, one tap a station, taps padded    980.2         321.1       137.5       207
B: as A, clock gates padded one by one                 846.3         28.7        48.7        984
C: as B, SLVT trunk and taps, 100 um pitch             645.0         30.2        42.9        852
D: as C, padding target fixed at the first pass        536.8         26.8        47.2        559
E: as D, newer partition views, SLVT padding           650.3         20.9        28.3        1450
F: as E, divider beside the AXI clock mux              520.3         19.9        28.8        740
G: as F, clock entry and scan balance                  532.7         20.1        28.2        749
H: as G, AXI scan input set in capture, port lag       500.8         17.6        25.4        565
=====================================================  ============  ==========  ==========  ========

These are figures after the tree stage, from the flow's placement estimates. Runs A to D were on the partition's
views of 04:17, E to G on those of 04:44 and H (the latest) on those of 05:42. The placement also moved between
runs, so H's smaller target is not all its own doing.

In A the clock gates sat behind the same taps as the registers, and gated registers arrived up to 320 ps after
ungated ones on the same tap. In C the target was recomputed each pass and crept up by 100 ps as
padding overshot. In E the latest tap was the AXI clock: its divider sat 45 um from the mux, and the divider's
output reached the mux 250 ps after its clock pin. The step from E to F removed most of the padding.

Cost and what is not covered
----------------------------

The padding is 565 ``BUFx2`` stages. The hold repair adds 5,703 buffers after the tree and 4,442 after global
routing, mostly on scan links and short register-to-register paths between padded branches, which share little of
the tree and so get little back from pessimism removal.

The partition's own tree is a constant here (170 ps at SS, 105 ps at FF), so these figures are not flat. The
extraction is the flow's, not sign-off's, and the skew of each shift group in ``shift`` was not measured by this
flow. The project's clock measurement later found group 0 at 237.1 ps in shift, from the divider's early tap (record
of the skew within shift group 0).

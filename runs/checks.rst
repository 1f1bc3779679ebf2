The project's own checks on the final netlists
==============================================

These checks cover what the sign-off command does not measure. Each prints its figures as ``FIGURE`` lines and
ends with ``PASS`` or ``FAIL``; ``make checks`` runs them all. The figures below are from release run 8, ``make
signoff`` from a clean checkout of commit ``e5f0fad`` (tag ``v1.3``), on the partition's routed database and the
top's after its hold ECO. Earlier releases' figures are in git history at their tags.

Results
-------

=======================================  ==================================================  ======
check                                    figures                                             result
=======================================  ==================================================  ======
chain tables, partition                  16 chains of 233 to 234 flops, 3,742 flops, 11      PASS
                                         spare registers set aside
chain tables, top with eight partitions  169 chains of 233 to 234 flops, 39,506 flops, none  PASS
                                         outside a chain, groups 0 to 3 hold 73, 32, 32,
                                         32, 148 spare registers set aside
shift simulation, partition alone        16 chains, 715 cycles, 3,972 bits compared          PASS
shift simulation, top and partitions     169 chains, 715 cycles, 41,992 bits compared,       PASS
                                         capture changed 19,795 bits
four-state reset simulation (RTL)        both resets at power-up, then two core resets       PASS
                                         alone; first known cycle 165, AXI handshakes 0 in
                                         all 471 reset cycles watched, 6 changes of the
                                         port enable, 0 misses
flat timing, func                        setup +52.9 ps SS, hold +40.0 ps SS, +14.0 ps FF    PASS
flat timing, shift                       setup +119.2 ps SS, hold +40.0 ps SS, +10.6 ps FF   PASS
flat timing, capture                     setup +2,587.9 ps SS, hold +40.0 ps SS, +14.0 ps    PASS
                                         FF
insertion delay, flat                    488.3 ps at SS, 315.7 ps at FF (limit 595), 148     PASS
                                         spare clock pins set aside
core skew, flat                          41.8 ps at SS, 39.1 ps at FF (limit 100)            PASS
skew in each shift group                 group 0: 41.8 ps SS, 39.1 ps FF; groups 1 to 3:     PASS
                                         15.2 ps SS, 15.7 ps FF (limit 100)
spacing of the group edges in shift      1,150.5 ps at SS, 1,180.1 ps at FF (at least        PASS
                                         1,000)
Vt mix                                   partition SLVT 13.3%, top 7.0%, no LVT              PASS
chain balance                            spread 0.43%, longest 234                           PASS
partition utilization at floorplan       53.06%                                              PASS
channel widths                           six channels, 9.72 um each (at most 10)             PASS
top cells by class                       hold buffers 3,816 (at most 5,000), 83 on scan      PASS
                                         links (at most 1,000), 840 spares
spare count and reach, partition         11 islands of 14 cells, farthest cell 23.76 um (at  PASS
                                         most 25)
spare count and reach, top               60 islands of 14 cells, farthest cell 23.60 um (at  PASS
                                         most 25)
wiring over the partitions               2,120 top nets reach partition pins, 44.7 um of M5  figure
                                         inside the outlines, none passing over
netlists with one spare flop removed     chain tracer at both levels and the cell count      PASS
                                         fail on it, as they must
=======================================  ==================================================  ======

Shift group 0
-------------

Group 0 holds the top's own registers, the AXI clock divider and the AXI registers, and the two partitions of
column 0. Until the divider had a clock mux of its own, its clock pin led the other registers in the scan modes by
about 220 ps at SS, and the group read 237.1 ps (commit ``1d934c5``). The run record of the group 0 skew gives the
fix; release run 8 reads 41.8 ps at SS.

The four-state check runs on the RTL (``make checks-reset``). The AXI handshake outputs are
judged from the sixth edge that samples ``rst_n`` low to the third that samples it high, and at every cycle while
``s_axi_aresetn`` is low after both resets, and the check asserts that the AXI port enable never changes one core
cycle before a rising edge of the AXI clock. On the RTL before commit ``9db7b06`` it failed with two misses, the
five outputs unknown in the two cycles before the first AXI edge after both resets::

  MISS cycle 163, 3 edges after the core reset, s_axi_aresetn low: AXI handshakes xxxxx
  MISS cycle 164, 4 edges after the core reset, s_axi_aresetn low: AXI handshakes xxxxx

Each check was seen to fail once on a bad input: a partition netlist with one chain link rewired, missing views,
the small bad inputs under ``tests/cases/checks/``, for the spare check a removed spare, an extra one, moved
spares and a cut DEF (``make checks-spares-broken``), for the register readers a netlist with one spare flop
removed, and for the four-state check two RTL copies
(``make checks-reset-broken``). Without the gating of the AXI outputs it reports 475 misses, and with the port
enable loaded on every edge it reports the enable changing one core cycle before an AXI rising edge (cycles 172
and 204).

Revision 2
----------

``make r2-checks`` (in git history at tag ``v1.1``) runs the top's checks on revision 2 with the same recipes and
limits, reading the revision's final netlist, SPEF and DEF and writing to ``build/checks/r2``. The partition is the
release's, so its own chain table and shift simulation are not repeated. The four-state check reads the revision's
patched RTL and SRAM models and expects the revision's reset values of ``ID`` and ``FLUSH_TIMEOUT``. In release
run 3 every check passed on revision 2:

====================================  ==============================  ==============================
check                                 release 1.0                     revision 2
====================================  ==============================  ==============================
flat setup, func and shift, SS        +72.0 ps, +93.6 ps              +72.0 ps, +97.4 ps
flat hold, FF                         +11.5 ps                        +11.5 ps
insertion delay, SS and FF            508.3 ps, 325.4 ps              510.7 ps, 327.5 ps
core skew, SS and FF                  34.2 ps, 34.3 ps                35.8 ps, 36.0 ps
group 0 skew, SS and FF               34.2 ps, 29.9 ps                35.8 ps, 32.6 ps
closest group edges, SS and FF        1,150.7 ps, 1,193.2 ps          1,148.9 ps, 1,190.9 ps
SLVT share                            11.3%                           11.3%
chains                                169, 233 to 234 flops           the same
shift simulation, four-state reset    pass, 0 misses                  pass, 0 misses
====================================  ==============================  ==============================

The clock tree's cells and places are those of release 1.0. The router rerouted some clock wires near the patch,
which moved insertion and skew by 2 to 3 ps.

Revision 3
----------

``make checks-revision3`` runs the whole set of ``make checks`` again as a sub-make on revision 3's top. It reads
the top's final netlist, DEF and SPEF from ``build/goby_olu_r3/final``, writes the top's chain, stagger-group and
spare tables into ``build/goby_olu_r3`` and the logs into ``build/checks_r3``, with the release's recipes and
limits. The final files are named rather than found, so a missing one fails the run instead of falling back on a
placed layout. The partition is the release's and its checks run again unchanged. The four-state check
simulates revision 3's patched RTL, named by the revision's design description, and expects its ``ID``; with
the release's ``ID`` it reported ``MISS ID read gave 4f4c0003``.

The revision rewires spare cells, so the top's spare check reads the ECO's list of rewired spare pins
(``build/goby_olu_r3/eco/rewired.tsv``, one row of instance, pin and net per pin). Every listed pin must be a pin
of a spare and lie on its listed net. Every other spare input must still be on its island's tie-low net and
every other output must be open, so a rewire that the list leaves out fails the check. Islands, cells and reach
are counted as for the release, because a used spare stays where it was placed. ``spares.tsv`` gains a ``used``
column and ``spare_islands.tsv`` the count of free cells of each kind (``free_INVx2`` to ``free_TIEHIx1``).

The spare check was seen to fail on a copy of the top's final netlist with input A of ``spare_sp01_nand1`` moved
onto ``launch_ready``. With an empty list and with a list that names only input B it reports::

  miss: netlist: spare spare_sp01_nand1 pin A is on launch_ready, not spare_sp01_lo, and is not in the rewired list

With pin A listed, the same copy passes (``make checks-spares-broken``). In release run 9 every check passed on
both tops:

====================================  ==============================  ==============================
check                                 release 1.3                     revision 3
====================================  ==============================  ==============================
flat setup, func and shift, SS        +52.9 ps, +119.2 ps             +52.9 ps, +119.2 ps
flat hold, FF                         +10.6 ps (shift)                +10.6 ps (shift)
insertion delay, SS and FF            488.3 ps, 315.7 ps              488.3 ps, 315.7 ps
core skew, SS and FF                  41.8 ps, 39.1 ps                41.8 ps, 39.1 ps
closest group edges, SS and FF        1,150.5 ps, 1,180.1 ps          1,150.5 ps, 1,180.1 ps
SLVT share                            7.0%                            7.0%
chains, shift simulation              169, 233 to 234 flops, pass     169, 233 to 234 flops, pass
hold buffers, on scan links           3,816, 83                       3,816, 83
spare reach, rewired pins             23.60 um, none                  23.60 um, 21 pins listed
four-state reset                      pass, 0 misses                  pass, 0 misses
====================================  ==============================  ==============================

Every clock figure is release 1.3's, because the routing of the fix held every other net's wiring, the clock
trunks among them.

The flat setup, hold and clock figures of this table time the layout flow's SPEF. The flat and clock checks now
read each level's sign-off extraction and print the flow's figures beside (run record Extraction gap between
the layout flow and sign-off). On release 1.3's and revision 3's tops they read ``func`` setup +67.1 ps at SS
and hold +10.2 ps at FF, insertion 494.5 ps at SS and 323.3 ps at FF, core skew 48.5 ps at SS, and closest group
edges 1,143.3 ps at SS.

1 GHz grade
-----------

``make checks-grade`` runs the whole set of ``make checks`` as a sub-make on the grade's two levels. The checks
name their files under the build folder by level, so the sub-make runs in ``build/grade_1ghz_links``, a folder of
links that gives the grade's builds and sign-off runs the released names, and writes its logs into
``build/checks_1ghz``. The released stages' commands are set to ``false`` in that sub-make, so a missing file
fails the run instead of starting the released flow on the grade's folders. The flat and clock checks read the
grade's constraints (``CHECK_SDC_DIR``), and the four-state check simulates revision 3's RTL with its ``ID``.
In release run 10 (``d14ba5f``) every check passed, with the development build's figures to the last digit:

====================================  ==============================
check                                 1 GHz grade
====================================  ==============================
flat setup, func and shift, SS        +71.7 ps, +102.2 ps (flow SPEF +59.0, +101.0)
flat hold, FF                         +5.6 ps (capture), +6.5 ps (shift), +8.0 ps (func)
insertion delay, SS and FF            507.3 ps, 328.2 ps
core skew, SS and FF                  46.5 ps, 39.8 ps
skew in groups 1 to 3, SS             16.3 ps
closest group edges, SS and FF        1,133.3 ps, 1,171.8 ps
SLVT share, partition and top         11.9%, 7.4%
chains, shift simulation              169, 233 to 234 flops, pass
hold buffers, on scan links           4,096, 89
spare reach, partition and top        23.76 um, 23.11 um
four-state reset                      pass, 0 misses
====================================  ==============================

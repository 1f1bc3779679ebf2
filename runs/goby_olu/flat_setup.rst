Flat setup against the partition's sign-off
===========================================

The flat timing check (``make checks-flat-timing``) reads func setup at SS as +52.9 ps in release 1.3, against
+72.0 ps in release 1.2. The worst path lies wholly inside ``u_bank0``, yet the partition's own sign-off reads
+67.1 ps on the same path. The flat figure is now the lowest setup figure of the block, 2.9 ps above the top's
+50 ps goal. We timed the path in both runs and in the partition alone to find where the 14 ps and the 19 ps
come from. No layout was changed.

Runs named here:

- release 1.3: release run 8 at ``e5f0fad`` (tag ``v1.3``), its final netlists and SPEF, its checks and its
  sign-off reports;
- release 1.2: rebuilt from ``f397d77``, which follows tag ``v1.2`` (``e84dcdf``) with the same RTL,
  constraints and layout scripts, and a development sign-off of its partition;
- alone: the partition's final netlist timed by itself in OpenSTA with ``constraints/olu_bank/func.sdc``, the
  same libraries, derates and SRAM derate as the flat check, once with the flow's SPEF and once with the SPEF
  that the sign-off extracts from the final layout.

The same path in each timing
----------------------------

The path runs from ``u_pipe.t2_head[2]$_DFF_P_`` to ``wdata_in[44]`` of the tag macro
``u_pipe.g_tag[0].u_tag.u_macro``. Times are in ps at SS in func mode, and the capture clock is counted from the
second edge at 1,111 ps.

=======================================  ============  ==============  ================  ============
figure                                   flat, 1.3     alone, flow     alone, sign-off   flat, 1.2
                                                       SPEF, 1.3       SPEF, 1.3
=======================================  ============  ==============  ================  ============
launch clock at ``t2_head[2]/CLK``       448.98        182.40          180.54            488.66
data path, CLK to ``wdata_in[44]``       977.17        977.17          963.54            931.34
data arrival                             1,426.15      1,159.57        1,144.08          1,420.00
capture clock at ``wclk``                405.95        173.12          171.92            438.71
clock reconvergence pessimism            +45.45        +11.69          +11.56            +58.38
capture minus launch, with the CRPR      +2.42         +2.41           +2.94             +8.43
uncertainty and macro setup              -83.30        -83.30          -83.30            -83.30
slack                                    +52.95        +52.95          +67.10            +104.79
=======================================  ============  ==============  ================  ============

The alone run with the sign-off's SPEF gives the sign-off's +67.1 ps to the last digit of its report, and the
alone run with the flow's SPEF gives the flat +52.95 ps. Every cell delay on the data path is the same in the
flat run and in the alone run with the flow's SPEF.

Cause of the 14 ps
------------------

The two figures differ in the parasitics alone. The flat check reads the SPEF that the layout flow writes for
the partition (``build/olu_bank/final/olu_bank.spef``), and the sign-off times the partition against its own
extraction of the final layout. The flow's SPEF carries more capacitance.

=====================================  ===============  ===============
partition's wire capacitance, in all   release 1.2      release 1.3
=====================================  ===============  ===============
flow's SPEF (flat check)               14.37 pF         14.58 pF
sign-off's extraction                  12.91 pF         13.12 pF
difference                             +11.4%           +11.1%
=====================================  ===============  ===============

On this path the loads of the 19 driving stages sum to 102.96 fF with the flow's SPEF and 100.35 fF with the
sign-off's. Each stage is 0.2 to 1.9 ps slower, and together they make the 13.6 ps of the data path. The other
0.5 ps is in the clock, where the two branches below the common buffer load slightly differently.

Nothing else that differs between the two timings moves this path:

- The constraints are the same. Both take 33.3 ps of setup uncertainty, the 5% cell and net derate, the 10%
  SRAM derate and the macro's 50 ps setup.
- The top's tree adds 266.6 ps late to the launch branch and 232.9 ps early to the capture branch, measured at
  the output of ``clkbuf_0_clk``. Launch and capture part at ``clkbuf_1_1__f_clk`` inside the partition, so the
  top's tree and the partition's clock pin lie on the common path. The derate spread of 33.8 ps on it is
  given back in full by the CRPR (+45.45 ps flat against +11.69 ps alone).
- The slew at the partition's clock pin differs (29.9 ps from the top's tap, 45.6 ps from the port's driving
  cell alone), but it settles before the branch point, where both read 29.5 ps.
- All eight partitions read the path at +52.945 ps in the flat run, while their absolute clock arrivals differ
  by up to 13 ps.

.. code-block:: text

   flat, release 1.3, u_bank0
         448.98   clock network delay (propagated)
        1426.15   data arrival time
        -33.30   clock uncertainty
         45.45   clock reconvergence pessimism
        -50.00   library setup time
         52.94   slack (MET)

   flat, release 1.3, the path's endpoint in each partition
   u_bank0/u_pipe.g_tag[0].u_tag.u_macro/wdata_in[44] (fakeregfile_128x64) 1479.095 1426.151   52.945 (MET)
   u_bank4/u_pipe.g_tag[0].u_tag.u_macro/wdata_in[44] (fakeregfile_128x64) 1492.230 1439.284   52.945 (MET)
   u_bank7/u_pipe.g_tag[0].u_tag.u_macro/wdata_in[44] (fakeregfile_128x64) 1489.579 1436.634   52.945 (MET)

   partition's sign-off, func, SS
                                        1.1441   data arrival time
                             -0.0333    1.2496   clock uncertainty
                              0.0116    1.2612   clock reconvergence pessimism
                                        0.0671   slack (MET)

The partition's own figure therefore holds for the chip on paths inside the partition. The top's clock, its
derates and its constraints leave such a path unchanged to within 0.01 ps, and what remains is which
extraction is read. The sign-off's extraction is the project's reference, and the flow's SPEF reads this path
14 ps (1.5%) slower. The flat figure is then a pessimistic bound of the same path, not a sign of a problem in the
top. The partition's figure does not cover paths through its ports, which it times against the 65% port
budgets. Those are covered by the flat check alone.

The 19 ps between releases
--------------------------

In release 1.2 the flat check's worst path was a different one, and the tag path had 105 ps of slack.

==================================================  =======================  =======================
path, func, SS                                      release 1.2              release 1.3
==================================================  =======================  =======================
flat check's worst                                  +72.02, ``u_bank0``      +52.95, ``u_bank0``
                                                    ``t2_set[4]`` to         ``t2_head[2]`` to
                                                    ``t2_base[15]``          ``g_tag[0]``
                                                                             ``wdata_in[44]``
``t2_head[2]`` to ``wdata_in[44]``, flow's SPEF     +104.79                  +52.95
the same, sign-off's extraction                     +119.62                  +67.10
endpoint ``t2_base[15]``, flow's SPEF               +72.02                   +66.20
the same, sign-off's extraction                     +84.58                   +81.44
partition's sign-off, worst                         +55.4, ``lookup_valid``  +67.1, the tag path
                                                    to ``g_slot[3]``'s
                                                    clock gate
that clock gate's enable, flat, ``u_bank0``         +616.4                   +572.5 (``g_slot[1]``)
==================================================  =======================  =======================

Release 1.3 laid the partition out anew around its 11 spare islands, and the tag path came out 51.8 ps slower. Its
data path grew by 45.8 ps. Launch and capture now part two levels nearer the root, so the CRPR gives back 8.8 ps
less, and the clock costs 6.0 ps in all. The data path now holds a hold buffer (``hold2061``, 43.1 ps) between
``_11910_`` and ``_11911_``, and two of its cells became RVT (``_11876_``, AND4x1, +29.1 ps, and ``_11877_``,
OA332x1, +31.4 ps). The other stages made up 57.8 ps of that. With the flow's SPEF the path fell below the old
worst (+72.0 ps), which itself fell to +66.2 ps, and so the flat figure fell by 19 ps.

The partition's sign-off did not show this fall. Its worst path in release 1.2 ran from the input port
``lookup_valid`` under the 722 ps port budget, while the flat check sees that gate driven from a top register
with over 500 ps to spare. In release 1.3 the port paths read +82.8 ps at best (``g_slot[1]``), so the
sign-off's worst became the tag path, and both figures now come from the same path with the extraction gap
between them.

Proposed fix
------------

No change is needed for release 1.3, because the flat figure meets zero and the +50 ps goal. For more room on
the next layout of the partition, two changes on the tag write path were measured with the cells swapped in
OpenSTA and the wires kept as they are:

- ``_11876_`` and ``_11877_`` back to SLVT lift the tag path above the partition's next path, so the worst
  becomes ``t2_base[8]`` at +66.1 ps with the flow's SPEF (+13.2 ps). The worst hold at FF stays at +12.98 ps.
- The four tag pins behind ``hold2061`` keep 48.1 ps or more of hold at FF with it in place (the least is
  ``g_tag[1]``'s ``wdata_in[12]``). If they can spare it, its 43 ps at SS come off the setup path. Whether
  they can was not measured.

Both would need an ECO or a new layout of the partition, and neither was made. A cheaper step would be for the
flat check to report the partitions' paths with the sign-off's extraction beside the flow's. That changes the
check, not the layout.

Not checked
-----------

- Only func at SS was traced. The other modes and FF were left at the figures of the release run's checks.
- Which extraction is closer to the kit's intent was not judged. Only the difference was measured.
- The release 1.2 partition's sign-off reads +55.4 ps on the port path, and our alone run with its extraction
  reads +55.50 ps. The 0.1 ps was not traced. On the release 1.3 tag path the two agree exactly.
- The SLVT and hold-buffer figures above keep the placement and the wires as they are. A real ECO moves cells,
  and shift and capture hold were not timed for it.
- The partition's timing views, which the top's sign-off reads, were not compared with either SPEF.

=================
Integration notes
=================

Goby-OLU is a hard block of 336.69 x 242.19 um with eight hardened ``olu_bank`` partitions inside it, and the
chip places it as one macro. The GPU carries six instances, one behind each raster engine. Ports, registers and
reset rules are in the interface specification, and the architecture in the specification. The block comes in
two speed grades of one abstract, 900 MHz and the 1 GHz grade of the GPU's faster bin, both laid out from one
RTL: revision 3 of the register interface with three mends at the ports. The sections after the next describe
the 900 MHz grade, and the 1 GHz grade's section says what differs. Figures come from the sign-off runs that the
README names. Those that rest on the SRAMs' typical-only views are estimates, as the last section says.

Revision 3 with the port mends
==============================

Release 1.5 showed three faults at its ports, which the RTL now mends (specification, sections Top units and
AXI clock; interface specification, Partition ports, Warp launch and AXI4-Lite port). Both grades are laid out
again. For the chip:

- Intake keeps 4 fragments per cycle where a raster walk crosses from an odd tile column to the next. Each
  bank now has 7 lookup credits and a 7-entry lookup input queue (4 before), and its partition one more output,
  ``stat_full``.
- A partial warp also moves while a bank's oldest queued lookup waits for a held entry or retry queue room,
  with either value of ``FLUSH_EN``. With ``FLUSH_EN`` 0, release 1.5 stopped for good on a stream whose
  repeated pixels filled a bank's held buffer or retry queue; now every accepted fragment launches. Where warps
  are cut while a bank waits so is not specified.
- The AXI side takes every core value as it stood before the core edge that raises the AXI edge, in simulation
  as in silicon. The silicon of release 1.5 did the same, but its RTL simulated one core cycle newer, so a
  chip-level test written against release 1.5's RTL that reads a moving counter or decides a ``SEED`` write at
  the rise of ``QUIESCENT`` sees the value one core cycle older now.
- Software sees release 1.4's registers: ``ID`` reads ``32'h4F4C_0003``, and a write to a read-only register
  answers SLVERR.
- The outline, every top-level pin with its layer, shape and order, the scan ports, the 169 chains and the four
  stagger groups are release 1.5's, and the top's abstract compares equal in both grades. The partition keeps
  its outline and gains the ``stat_full`` pin. The chain table is new: the partitions' chains hold 248 or 249
  flops and the top's 234 or 235, so a tester program of release 1.5 does not run.
- The timing views, the chain tables and the spare tables are new for both grades, and release 1.4's
  metal-only fix is no longer made: the RTL carries revision 3 itself.

The 1 GHz grade
===============

The 1 GHz grade is the same RTL laid out at both levels for a 1.000 ns core period (specification, section
Release 1.5: a 1 GHz speed grade). For the chip:

- It is a drop-in for the 900 MHz grade. The outline, every top-level pin with its layer, shape and order, the
  scan ports, the 169 chains and the four stagger groups are the same, and software sees the same registers.
- ``clk`` runs at 1 GHz, and ``axi_clk_out`` at 500 MHz, so the chip's AXI master for this grade runs at 500
  MHz. The AXI ports keep their 1,100 ps budgets at the pin, and the other ports their external delays in ps.
  Paths from ``axi_clk_out`` take 60 ps of setup uncertainty.
- The grade has its own timing views (``goby_olu_slow.lib`` and the rest in the grade's hand-off folder). With
  the block's 5% derate and sign-off's extraction the flat top reads an insertion delay of 508.5 ps at SS and
  330.9 ps at FF and a core skew of 45.3 ps at SS.
- Sign-off's setup slack is +27.1 ps at the top and +36.2 ps in the partition, and hold +10.4 and +11.6 ps at FF.
- The functional peak draws 229.95 mW (each partition 27.20 mW) with a static IR drop of 1.38%, and the shift
  workload 37.3 mW with 0.21%. The grade's power goal is the 900 MHz top's scaled with the clock, 230.878 mW.
- The chain table is the grade's own, with the same chains and groups, but the flops in each chain follow the
  grade's netlist, so a tester program for the 900 MHz grade does not run on it.
- Spare islands keep the cover rule at both levels. A metal-only fix on the grade needs about 60 ps of setup
  slack at its endpoint through an ``INVx2`` and 100 ps through an x1 gate; the share of endpoints that keep it
  was measured on release 1.5's layouts (run record Setup slack for metal-only fixes on the 1 GHz grade) and not
  again.

Release 1.4
===========

Release 1.4 is revision 3 of the top, a fix made in metal only on release 1.3's routed top with its spare cells
(specification, section Revision 3). For the chip:

- Software sees two changes in the AXI slave. ``ID`` reads ``32'h4F4C_0003``, so a driver can tell revision 3
  from revision 2 (``32'h4F4C_0002``, releases 1.1 to 1.3). A write to a read-only register (``ERROR_INFO``,
  ``ERROR_KEY``, the eight counters, ``ID``) answers SLVERR and changes nothing, whatever its strobes; revision
  2 answers OKAY there. ``STATUS`` write-1-to-clear keeps OKAY, unmapped addresses keep DECERR and a ``SEED``
  write outside quiescence keeps SLVERR. The interface specification gives the responses of both revisions.
- No pin, outline, layer use or base layer changes. Every cell of release 1.3 keeps its master, orientation and
  place, fill included, and the abstract (``goby_olu.lef``) compares equal to release 1.3's. The partition is
  release 1.3's, with its views unchanged. The chains, stagger groups and clock tree are release 1.3's, so the
  chain table still holds.
- The timing views are written again from revision 3's layout and pass their check at SS, TT and FF. Of the
  11,396 arcs of each view, 63 move by more than 0.5 ps at SS, 45 at TT and 30 at FF, all at AXI ports. No cell
  or wire on these paths changed, apart from the new AO22 on the reset's path into ``s_axi_rdata[0]``. The arcs
  move because the fix's rerouted wires add capacitance to their neighbouring nets or take it away, and because
  the spares load two reset copies. The largest change is ``s_axi_rdata[4]``'s clock-to-output, which grows by
  12.4 ps at SS (to 903.1 ps), 7.8 ps at TT and 5.2 ps at FF. The rerouted ``read_go`` wire now runs on M5
  beside the net behind that port's output buffer for 27 um and adds 1.8 fF. ``s_axi_aresetn``'s setup arcs
  grow by 10.5 and 7.7 ps at SS (to 36.5 and 48.5 ps). A spare loads the reset copy on the reset's longest
  path, and the new path through the ``ch2`` AO22 into ``s_axi_rdata[0]`` now sets the falling arc. Every other
  arc moves by 6 ps or less, and some become earlier, such as the early arcs of ``s_axi_rdata[19]``, by up to
  3.9 ps at SS. The run record Timing-view arcs of revision 3 traces each arc. The chip uses release 1.4's
  views.
- Sign-off's setup and hold slack are release 1.3's (+117.3 ps, +10.2 ps at FF in every mode), since the fix's
  paths keep more than 480 ps of setup. The functional peak draws 207.13 mW and the shift workload 36.9 mW, as in release 1.3.
- The fix used six spares of the top's islands ``ch0`` and ``ch2``. The hand-off's spare tables mark them used
  and give every island's free cells; the partition's spares are all free.

Release 1.3
===========

Release 1.3 is a new layout of both levels with release 1.2's function, RTL, pins, outlines and macro places,
and with spare cells for fixes in metal only (section Spare cells). For the chip:

- Function, registers, ports and reset rules are unchanged.
- The outline, every pin, its layer, its shape and the pin order are release 1.2's at both levels. Both
  abstracts (``goby_olu.lef`` and the partition's ``olu_bank.lef``) compare equal to release 1.2's in all of
  these. The chains keep their ports, groups, lengths and order, so release 1.2's chain table still holds.
- The timing views are new, because the cells and wires inside the block are, and their check against the
  block's flat timing passes at SS, TT and FF. The views carry the clock's insertion delay without on-chip
  variation: 465.1 ps (rise) and 482.9 ps (fall) at SS, 300.7 and 314.2 ps at FF, to the latest register. With
  the block's own 5% derate the flat top reads 488.3 and 507.5 ps at SS. The chip balances its tree to the
  figures that the views carry and applies its own derates to them.
- The functional peak draws 207.13 mW (207.33 mW in release 1.2) and the shift workload 36.9 mW. The spares
  add leakage only, about 0.12 uW for all 148 islands of the block.
- Sign-off's setup slack is +117.3 ps and its hold slack +10.2 ps at FF in every mode (+84.7 and +9.7 ps in
  release 1.2).

Release 1.2
===========

Release 1.2 was a new layout of the top with release 1.1's function, partition, pins and outline, with the
top's hold and repair load taken out. Its chain table of the top's own chains (128 to 168) replaced release
1.1's, and its views related every AXI arc to ``clk``, which release 1.3 keeps.

Outline and pins
================

The block is 81,543 um2. Signals use M1 to M7, and M8 and M9 carry the power grid only. The abstract
(``goby_olu.lef``) closes M1 to M7 over the whole block.

=========================  ======  =====================================================
ports                      edge    layers (count)
=========================  ======  =====================================================
``clk``                    west    M6, at the southwest corner
``scan_clk0`` to ``3``     west    M4 (3), M6 (1), beside ``clk``
``rst_n``, ``scan_mode``   west    M4, M6
``frag_*``                 west    M4 (162), M6 (102), at the spine
``rel_*``                  north   M5 (43), M7 (41), over the centre channel
``launch_*``               east    M4 (1,273), M6 (809)
``s_axi_*``                south   M5 (56), M7 (43)
``axi_clk_out``            south   M7
``scan_en``                south   M7
``scan_in``, ``scan_out``  south   M5 (96), M7 (74), over the channels
``scan_in``, ``scan_out``  north   M5 (91), M7 (77), over the channels
=========================  ======  =====================================================

Clocks
======

- ``clk`` (900 MHz) enters at the southwest corner from the GPU spine. A padded trunk brings every register to
  the same arrival. The insertion delay from the ``clk`` pin to the registers, measured flat on the routed
  block with sign-off's extraction and the late derate, is 493.2 ps at SS and 321.3 ps at FF (latest
  register), 458.6 and 300.7 ps without the derate, and the core skew is 46.7 ps at SS and 42.4 ps at FF. The
  Liberty views carry the insertion without derates as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
  ``clk`` for the chip's tree balancing.
- ``axi_clk_out`` is the AXI clock, ``clk`` divided by two inside the block and forwarded at the south edge.
  The AXI4-Lite master must run on it, and the control port's 1,100 ps budgets refer to the clock at that pin.
  It stops low while the core is in reset. The chip defines it as a clock generated from ``clk``, divided by
  two, at the macro's ``axi_clk_out`` pin. The timing views relate every AXI arc to ``clk``, so the chip gives
  the AXI ports a whole AXI cycle: a setup multicycle of 2 and a hold multicycle of 1, at the ``clk`` end from
  ``axi_clk_out`` into the AXI inputs and at the ``clk`` start from the AXI outputs to ``axi_clk_out``. Paths
  from ``axi_clk_out`` into the macro take the AXI setup uncertainty (66.6 ps).
- ``scan_clk0`` to ``scan_clk3`` (100 MHz) enter at the southwest corner beside ``clk``. They are exclusive
  with ``clk``. In the scan modes ``axi_clk_out`` carries ``scan_clk0``.

The timing views (``goby_olu_slow.lib``, ``_typical.lib``, ``_fast.lib``) cover ``func``. Their setup and hold
arcs already carry the block's own on-chip variation, and the chip applies its cell derates to the macro as to
any cell. The views cannot carry the common clock path of the forwarded clock and the AXI registers, so the
AXI ports read 32 to 64 ps worse through the views than the block does flat. The views run record gives their
check against the routed block.

The scan modes have no timing views. In shift and capture every scan-mode port has a 2 ns tester budget at
each end of the 10 ns cycle, which the block meets at SS, TT and FF, so the chip times scan from the block's
``shift`` and ``capture`` constraints. Those budgets count from the scan clock inside the block, so the chip
adds the block's scan-clock insertion delay, which ``make top-views-check`` prints for every scan clock and
corner.

Control registers
=================

Software drives the block through the AXI4-Lite registers of the interface specification. Three of their rules
matter most to a driver:

- ``FLUSH_TIMEOUT`` resets to 32 on ``s_axi_aresetn``. With ``FLUSH_EN`` set and the timeout left at its reset
  value, the last partial warp of a draw launches 32 core cycles after its last lane.
- ``CTRL.CLEAR`` clears every counter and ``STATUS.ERROR``, and arms the first-error capture from the clear's next
  core cycle, so one write starts a clean profiling pass. ``ERROR_INFO`` and ``ERROR_KEY`` keep their values until
  the next capture.
- ``ID`` reads ``32'h4F4C_0003`` (revision 3, from release 1.4 on) and ``32'h4F4C_0002`` in releases 1.1 to
  1.3.
- A write to a read-only register answers SLVERR and changes nothing; releases 1.1 to 1.3 answer OKAY and
  change nothing.
- With ``FLUSH_EN`` 0 a partial warp waits for 32 lanes only while every bank can take its lookups. A driver
  that needs full warps only cannot have them once a bank's held buffer or retry queue fills.

Resets and power-up
===================

- At power-up the system asserts ``rst_n`` and ``s_axi_aresetn`` together, with ``clk`` running, and keeps
  both low for at least 160 ``clk`` edges. It releases ``rst_n`` first, and ``s_axi_aresetn`` after at least 4
  rising edges of ``axi_clk_out``. ``s_axi_aresetn`` changes only after rising edges of ``axi_clk_out``.
- ``rst_n`` is synchronous to ``clk``. A core reset alone lasts at least 160 edges. It stops ``axi_clk_out``
  within 5 core cycles and restarts it within 6 after ``rst_n`` is first sampled high. The fragment, release
  and launch handshakes are 0 after the first edge that samples ``rst_n`` low. The AXI handshake outputs
  (``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``) are 0 from the second ``clk`` edge after the
  last rising edge of ``axi_clk_out``, the fifth or sixth such edge by the divider's phase. At power-up, when
  they are unknown before it, they are 0 by the sixth. They show the slave's state again two core cycles before
  the first rising edge of ``axi_clk_out``, or at that edge when ``s_axi_aresetn`` is low, so the master never
  sees a handshake change without a clock edge.
- ``s_axi_aresetn`` alone is sampled low on at least 4 rising edges of ``axi_clk_out`` with ``rst_n`` high. It
  returns ``CTRL`` and ``FLUSH_TIMEOUT`` to their reset values and leaves the fragment, release and launch
  ports working.
- Before ``rst_n`` is released the system must finish or kill every warp the block launched and discard its
  pending releases. A release from before a core reset must never reach the block after it.
- After a core reset the seed is 0, and ``CTRL`` keeps the value it had (intake stays enabled if it was).
  Software that wants a new seed clears ``INTAKE_EN``, waits for ``STATUS.QUIESCENT`` and writes ``SEED``.

Scan
====

The block has 169 scan chains (``scan_in[168:0]``, ``scan_out[168:0]``): 16 in each partition, of 248 or 249
flops, and 41 in the top's own logic, of 234 or 235. Shift uses four stagger groups with rising edges at 0, 1.25, 2.5
and 3.75 ns of a 10 ns period, and the closest edges of two groups lie 1,149.0 ps apart at SS on the routed
block.

=====  ===============================  ===================================
group  logic                            chains
=====  ===============================  ===================================
0      top, ``u_bank0``, ``u_bank1``    128 to 168, 0 to 31
1      ``u_bank2``, ``u_bank3``         32 to 63
2      ``u_bank4``, ``u_bank5``         64 to 95
3      ``u_bank6``, ``u_bank7``         96 to 127
=====  ===============================  ===================================

The tester's protocol:

- ``scan_mode`` is 1 in shift and capture, and 0 in functional operation.
- In shift ``scan_en`` is 1, and the four scan clocks run staggered, each group on its own clock.
- ``scan_en`` may change only while all four scan clocks are low, after the falling edge of ``scan_clk3`` and
  at least 1 ns before the next rising edge of ``scan_clk0``.
- In capture ``scan_en`` is 0 and every group is clocked by ``scan_clk0``, so the tester pulses only that
  clock.
- Chains stay within one group, so there are no lockup latches. The hand-off's chain table gives each chain's
  group, ports, length and partition.

Power
=====

The block's grid is M8 and M9 over the whole block, fed by 35 bumps on a 50 um grid in a checkerboard, 18 VDD
and 17 VSS. Each bump feeds the M9 straps of its net under its 16 um pad, at the 188 VDD and 168 VSS points of
``flow/goby_olu/bumps.tsv``, and the chip's bumps must land there.

==================  =========  ==============  ===========================
workload            power      static IR drop  limit at workload power
==================  =========  ==============  ===========================
functional peak     207.81 mW  1.25%           2.0% top, 0.4% partition
shift               37.6 mW    0.21%           2.0% top, 0.4% partition
==================  =========  ==============  ===========================

The limit is 3% per rail at 1.25 times each workload's power, 2.4% at the workload's own power, split as 2.0%
for the top and 0.4% for the partition. In the shift workload each partition counts at the power of its own
shift run.

Spare cells
===========

Both levels carry islands of spare cells for fixes in metal only, so that a fix of a few gates changes no base
layer of the block. Every island holds the same 14 cells, named ``spare_<island>_<slot>`` (tie net
``spare_<island>_lo``): two ``INVx2``, one ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one
``OAI22x1``, one ``AO22x1``, one ``XOR2x1`` and one ``SDFHx1``, all RVT, with a ``TIELOx1`` that ties every input
of the island and a ``TIEHIx1`` whose output is free. Every output but the tie-low cell's is unconnected.

=================  =======  ==============================================================
region             islands  where
=================  =======  ==============================================================
partition          11       ``ch0``, ``ch1`` in the channels between the macros, 19 um
                            below the pin edge; ``g0`` to ``g8`` a 3 by 3 grid below the
                            macros (each of the eight copies has its own)
top channels       18       ``ch0`` to ``ch17``, three in each half of each channel
top spine          25       ``sp00`` to ``sp24``, two staggered rows
top west strip     6        ``ws0`` to ``ws5``
top east cap       11       ``ec0`` to ``ec10``, one column
=================  =======  ==============================================================

No standard cell of either level lies more than 25 um (Manhattan) from the centre of an island, so a fix's
connection adds at most about 50 um of wire. Through an ``INVx2`` that costs about 47 ps at SS, and through the
x1 gates 80 to 100 ps (specification, section Spare cells). Release 1.4's fix measured 16 to 76 ps a connection
at SS on its routed layout, the longest with 58 um of new wire. The hand-off's spare tables give every spare's
instance, cell, island and place, and every island's centre. A metal-only fix of the next release:

- takes the nearest island's cells, disconnects the inputs it needs from the island's tie-low net and wires
  them, and leaves every cell in its place;
- clocks a spare flop from a leaf clock net of the stagger group of the logic it joins, at the top or in the
  partition, and keeps the flop's clock pin off the tie net;
- stitches a spare flop into a chain of its own group only. Joining a chain of another group would need a lockup
  latch, which no island holds, so such a flop stays out of the chains;
- changes the eight partition copies together, since they are one block.

Hand-off
========

``make handoff`` collects both grades in folders of their own, ``grade_900mhz`` and ``grade_1ghz``. For each
level it collects GDS, DEF,
LEF, Liberty at SS, TT and FF, the final netlist, SPEF at each corner, the SDC of each mode (``func``, ``shift``,
``capture``), the chain table and the stagger-group definitions, the spare-cell tables (``spares.tsv`` with each
spare's instance, cell, island, place and whether a fix uses it, and ``spare_islands.tsv`` with each island's
centre and its free cells of each kind), and the IR results of both workloads (worst drop per rail and a drop
map). Each manifest lists every file with the run, commit, grade and revision that made it. The grade's folder
holds its own SDC files and the grade's budget file beside the 900 MHz ones that they source. Earlier releases
are handed off from their tags.

What is estimated
=================

The SRAM views (``fakeregfile_128x64`` and ``fakeram_256x64``) are typical only. Timing through the SRAMs
carries a 10% derate instead of corner data, and SRAM power is taken as 3 mW per macro accessed each cycle and
0.2 mW idle. Every figure that rests on these views, SRAM path timing, power and the IR results, is an
estimate.

What is not analysed
====================

Crosstalk and noise are not analysed, neither by the sign-off command nor by the project, in either grade, and the layout tool's
repairs against switching neighbours are off. The chip should not count on a noise margin inside the block. On
the final layout no top-level net runs over a partition: 2,129 top nets reach partition pins with 44.9 um of M5
inside the partition outlines in all (the longest 0.04 um, pin access), and M7, which the top may route over the
partitions, carries none there. Coupling between neighbouring wires inside each level (507 mm of signal wire at
the top) is unchecked.

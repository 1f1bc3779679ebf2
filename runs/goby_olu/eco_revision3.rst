Revision 3: metal-only fix with the spare cells
===============================================

Revision 3 changes two things that software sees, both in ``olu_csr``: ``ID``
reads ``32'h4F4C_0003``, and a write to a read-only register answers SLVERR
and changes nothing. It is made on release 1.3's routed top (``v1.3``) with
spare cells, in metal only: every cell of the release keeps its master,
orientation and place, fill included. The release's RTL, testbench and
scripts are unchanged, so ``make`` still rebuilds its databases, and the
partition is release 1.3's. Release 1.4 is revision 3. Figures below come
from release run 9 (``6ef94eb``, tag ``v1.4``), whose final DEFs of both
tops equal the development build's byte for byte.

How the fix is made
-------------------

- ``eco/revision3/rtl.patch`` and ``tb.patch`` are applied to copies in
  ``build/goby_olu_r3/src`` (``make r3-src``).
- The patched RTL is synthesized with the release's synthesis script,
  unchanged (``make r3-synth``), and that netlist is the revision's
  ``files.synth``. The equivalence checker compares it with the release's
  synthesis, registers paired (``make r3-diff``). The verdict must be a
  difference, every point that it lists a register's data input, and the
  list exactly ``eco/revision3/changed_registers.txt``. It lists
  ``u_csr.s_axi_rdata[0]`` and ``u_csr.s_axi_bresp[1]`` and nothing else.
- ``eco/revision3/fix.json`` holds the fix as gates of two islands, with
  each input named by the function that it needs. ``scripts/eco_taps.py``
  simulates the slave's logic in release 1.3's final netlist with random
  register states and lists every net that carries one of those functions,
  with its driver's place (``make r3-candidates``). Each candidate and both
  data pins are then timed in func, shift and capture at SS and FF
  (``make r3-timing``), and the plan takes each source from the nearest
  matching net with at least 100 ps of setup and 20 ps of hold slack; a
  reset source must lie behind a hold buffer on every path from
  ``s_axi_aresetn`` (``make r3-plan``). The plan simulates both new data
  functions and stops unless each is the old one OR the patched RTL's
  added term.
- ``flow/goby_olu_r3/eco_rewire.tcl`` rewires the spares on release 1.3's
  final database (``make r3-eco``). It clears ``dont_touch`` on the six
  cells and the two tie-low nets that it uses, rewires 23 pins (21 spare
  pins and the two data pins), sets
  ``dont_touch`` again and counts 780 ``dont_touch`` spares before and
  after. It stops if any pin outside the plan changes its net or any cell
  changes, and writes the rewired spare pins (``rewired.tsv``) and the 18
  changed nets.
- ``flow/goby_olu_r3/eco_route.tcl`` reads the rewired DEF in a session of
  its own, turns the wiring of every other net (41,158 nets, 823,381
  shapes) into special wiring, destroys the changed nets' wires and routes
  them: 18 nets, 0 violations, no antenna fault. ``scripts/def_splice.py``
  takes their statements into the rewired DEF and leaves every other line
  as it is.
- ``make r3-final`` reads the spliced DEF into the fill database of the
  revision's own flow run, sets ``dont_touch`` on the spares again, and the
  flow's final stage extracts, reports and writes the GDS. The stage stops
  unless the final DEF equals the spliced one.

The fix
-------

In a cycle without the AXI reset the new data inputs are the old ones with
one term added. ``read_go``, ``write_go`` and the reset are ANDed in, so
both terms are 0 in a reset:

- ``s_axi_rdata[0]``: ``read_go & reset & (read_word == ID)``. ``ID`` bit 0
  was 0, so the old input is 0 whenever the term is 1.
- ``s_axi_bresp[1]``: ``write_go & reset & (write_word[5:2] != 0)``. Of the
  mapped words above 3 all are read-only, and unmapped words already set
  bit 1 (DECERR), so the term adds exactly the read-only writes.

=====================  ==========  ======================================================
island and cell        place (um)  inputs
=====================  ==========  ======================================================
``ch2`` ``NAND2x1``    81.9, 50.2  ``read_go`` (``net6773``), reset (``net9927``)
``ch2`` ``INVx2``      81.2, 50.2  the NAND2
``ch2`` ``AO22x1``     84.2, 50.2  old data (``_22181_``), reset (``net9927``), ``read_word
                                   == ID`` (``_22020_``), the inverter; drives
                                   ``s_axi_rdata[0]/D``
``ch0`` ``NOR2x1``     82.5, 16.7  ``write_word[3]`` (``net9450``), ``write_word[2]``
                                   (``_22036_``)
``ch0`` ``NAND2x1``    81.9, 16.7  ``write_word[5:4] == 0`` (``_22034_``), the NOR2
``ch0`` ``AO22x1``     84.2, 16.7  old data (``_22047_``), reset (``net9122``), the NAND2,
                                   ``write_go & reset`` (``_24911_``); drives
                                   ``s_axi_bresp[1]/D``
=====================  ==========  ======================================================

``goby_olu_r3/fix.png`` (``make r3-image``) shows the changed nets in green
over the channel that holds the slave, with the two islands.

Each AO22 takes the reset on both of its AND pairs. The old data input is 0
in a reset, so ``old & reset`` is ``old``, and no input of a used gate is
left tied. The reset comes from buffered copies behind the port's hold
buffer ``hold13444`` (``net9927``, ``net9122``), and ``_24911_`` is an
existing AND of ``write_go`` with such a copy. No source is the
``s_axi_aresetn`` port net or its input buffer. The nearest islands were
also the ones with slack: ``ch2`` lies 10.7 um below ``s_axi_rdata[0]`` and
``ch0`` 12.3 um above ``s_axi_bresp[1]``. Twenty-two cells of the two
islands stay free, both tie-high cells among them.

A first version tied each AO22's second A input to its island's tie-high
cell. Sign-off's ``frozen`` check then counted the two tie-high cells,
whose outputs were unconnected in release 1.3, as added (``cells_added``
2), while ``placement`` and ``base_layers`` read 0 changes. Taking that
input from the reset removes the tie-high cells from the fix and leaves
them free for a later one.

Timing before the fix
---------------------

Release 1.3's routed top with the partition's views, worst slack over the
three modes (``build/goby_olu_r3/plan``). Every path into both data pins
was listed by startpoint. The worst setup paths into ``s_axi_rdata[0]``
start at core-clock registers (``quiescent``) and are timed at one core
period into the AXI clock.

===========================  =============  ========  ==============  =====================
net                          carries        setup SS  hold FF         setup SS / hold FF
                                                                      after the fix
===========================  =============  ========  ==============  =====================
``_22181_``                  old data,      548.3     64.4            485.3 / 88.3
                             ``rdata[0]``
``_22047_``                  old data,      612.4     46.0            547.1 / 76.7
                             ``bresp[1]``
``_22020_``                  ``read_word    1,415.9   106.4           1,341.9 / 92.7
                             == ID``
``net6773``                  ``read_go``    1,220.9   110.4           1,204.8 / 116.9
``net9927``                  reset copy     617.5     29.5            598.8 / 33.0
``net9122``                  reset copy     620.3     26.3            609.7 / 28.4
``_24911_``                  ``write_go &   648.8     36.0            640.2 / 39.0
                             reset``
``_22034_``                  ``write_word   1,723.1   109.3           1,710.0 / 87.9
                             [5:4] == 0``
``net9450``                  ``write_word   1,783.6   115.7           1,678.2 / 98.5
                             [3]``
``_22036_``                  ``write_word   1,799.9   115.6           1,767.2 / 91.4
                             [2]``
===========================  =============  ========  ==============  =====================

Slack in ps. The hold of a reset copy is the worst over its existing loads
(``axi_live``, ``s_axi_rdata[3]``) and is set by those. The data pins
themselves:

==============================  =======  =======  ===============  ===============
data pin, worst over the modes  setup    setup    hold FF before   hold FF after
                                SS       SS
                                before   after
==============================  =======  =======  ===============  ===============
``s_axi_rdata[0]``              548.3    485.3    64.4             35.8 (shift,
                                                                   capture)
``s_axi_bresp[1]``              612.4    547.1    46.0             41.7 (shift,
                                                                   capture)
==============================  =======  =======  ===============  ===============

The new hold paths run from the reset copies through the AO22. They keep
35.8 and 41.7 ps at FF in the scan modes, against the goal's 5 ps.

Each new connection
-------------------

Routed length of each changed net, and the delay of each new connection on
its worst setup path in func (``build/goby_olu_r3/report``): the wire's
delay to the spare's pin and the spare's own delay behind it. The
specification's estimate for 50 um of wire is 47 ps through an ``INVx2``,
80 to 83 ps through a NAND2x1 or NOR2x1 and 100 ps through an AO22x1.

================================  ================  ======================  ======================
spare pin, source                 length (um,       SS: wire + gate         FF: wire + gate
                                  after / before)    (ps)                    (ps)
================================  ================  ======================  ======================
``ch2`` NAND2 A, ``net6773``      61.3 / 49.1       1.5 + 40.4              1.7 + 20.5
``ch2`` NAND2 B, ``net9927``      61.8 / 48.6       1.8 + 31.3              1.9 + 15.6
``ch2`` INV A                     1.0               0.1 + 16.2              0.1 + 6.6
``ch2`` AO22 A1, ``_22181_``      11.6 / 1.7        0.5 + 54.5              0.5 + 25.4
``ch2`` AO22 A2, ``net9927``      (above)           1.6 + 59.2              1.8 + 28.2
``ch2`` AO22 B1, ``_22020_``      60.3 / 2.0        5.1 + 70.6              5.2 + 29.0
``ch2`` AO22 B2                   3.2               0.1 + 49.3              0.1 + 22.8
``ch0`` NOR2 A, ``net9450``       14.8 / 1.9        1.0 + 40.9              1.1 + 17.5
``ch0`` NOR2 B, ``_22036_``       14.3 / 0.5        0.8 + 31.7              0.9 + 13.4
``ch0`` NAND2 A, ``_22034_``      13.4 / 0.9        0.9 + 26.5              0.9 + 12.6
``ch0`` NAND2 B                   0.7               0.1 + 24.8              0.1 + 10.9
``ch0`` AO22 A1, ``_22047_``      11.6 / 0.6        0.4 + 57.2              0.5 + 26.7
``ch0`` AO22 A2, ``net9122``      20.1 / 9.1        0.7 + 69.0              0.8 + 31.4
``ch0`` AO22 B1                   2.4               0.1 + 50.3              0.1 + 23.3
``ch0`` AO22 B2, ``_24911_``      16.6 / 5.7        0.8 + 57.2              0.9 + 26.4
AO22 to ``s_axi_rdata[0]/D``      12.4              in the AO22             in the AO22
AO22 to ``s_axi_bresp[1]/D``      11.3              in the AO22             in the AO22
================================  ================  ======================  ======================

The longest connection is ``read_word == ID``, 58 um of new wire from its
AND3 at the north end of the slave's column to ``ch2``: 5.1 ps of wire and
70.6 ps through the AO22 at SS, 76 ps in all against the specification's
100 ps for 50 um. The short connections cost 25 to 70 ps at SS, almost all
in the x1 gate, as the corrected derivation says. The cost that reaches a
register is the AO22 on each old data path: ``s_axi_rdata[0]``'s setup
fell by 63.0 ps at SS (54.5 ps in the AO22, the rest in wire and the
slower edge at the flop) and ``s_axi_bresp[1]``'s by 65.3 ps. The tapped
sources lost 9 to 105 ps of setup on their other paths (``net9450``, whose
load grew from 1.9 to 14.8 um of wire, the most), and every one keeps at
least 598 ps.

Sign-off
--------

``signoff run signoff/goby_olu_r3.toml`` in release run 9 (``goby_olu_r3/signoff/summary.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  slack        54 of 54 items passed, 261 s
   PASS  bench        19 of 19 items passed, 347 s
   PASS  rtl          6 of 6 items passed, 353 s
   PASS  clocks       18 of 18 items passed, 767 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  drc          3 of 3 items passed, 1746 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS goby_olu_r3: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check against release 1.3's final DEF:

======================================  ======  =========
figure or item                          bound   revision 3
======================================  ======  =========
``cells_added``, ``cells_removed``      0, 0    0, 0
``cells_resized``, ``cells_moved``      0, 0    0, 0
``nets_rerouted``                       18      18
ports, pins, pin order, outline,        keep    0 changes
clock tree, placement, base layers
======================================  ======  =========

Worst slack of the whole top in each mode, sign-off against release 1.3's
run in the same release run. The fix's paths keep more than 480 ps of
setup, so no worst path moved:

=========  ======  ===================  ===================
mode       corner  release 1.3 (ps)     revision 3 (ps)
                   setup / hold         setup / hold
=========  ======  ===================  ===================
func       SS      +133.8 / +37.9       +133.8 / +37.9
func       FF      +285.0 / +10.2       +285.0 / +10.2
shift      SS      +117.3 / +37.9       +117.3 / +37.9
shift      FF      +260.0 / +10.2       +260.0 / +10.2
capture    SS      +7,063.6 / +37.9     +7,063.6 / +37.9
capture    FF      +7,388.5 / +10.2     +7,388.4 / +10.2
=========  ======  ===================  ===================

Cell area (6,080.3 um2), the hold counts (3,816 hold buffers, 83 on scan
links) and every clock figure of the flat check are release 1.3's. The
functional peak power reads 207.1334 mW against 207.1332 mW in release 1.3:
the six spares switch only with the AXI accesses that reach them. The shift
workload draws 36.93 mW with the same drops (1.21% and 1.24% peak, 0.20%
shift), and the revision's testbench caught 29 of 30 mutants (20 of 20 in
control logic), with 100% line and branch coverage.

Testbench
---------

The patched testbench expects the new ``ID`` and SLVERR on every read-only
address (written with ones, with their inverse, with strobes 0000 and 0001
and at byte offsets), reads all 15 registers back unchanged, sees the
counters keep counting and ``STATUS`` write-1-to-clear still answer OKAY,
and makes a read-only write the first access after ``s_axi_aresetn`` and
after both resets. ``make r3-bench-cross`` in release run 9:

- the revision 3 testbench on release 1.3's RTL and on its synthesis
  netlist failed exactly the 41 listed checks, all ID reads or read-only
  writes answering OKAY;
- the released testbench on revision 3's RTL failed exactly the 18 listed
  checks, 16 ID reads and the two writes (to ``ID`` and to a counter) that
  expected OKAY.

A list with one line taken out made the comparison fail on that line, in a
run of its own before the release.

On the first patched testbench, top mutant 16 (``axi_ports_enable``
loading 1 where it must hold) survived. The released testbench had caught
it only through its random start, and the patch's added code changed the
draws. ``reset_both`` now ends with a core reset on an idle slave with the
AXI reset raised inside it, where the interface specification wants every
handshake output at 0 until the first edge of ``axi_clk_out``. The
released monitor expected the frozen outputs back there, which the
specification does not ask, and was corrected in the patch. The mutant
fails the new check at every seed tried and from a zero start.

What failed or was not checked
------------------------------

- The first sign-off of the revision failed the ``cells_added`` goal on the
  tie-high cells, as above. It also reported ``record`` as an error, since
  ``runs/signoff.csv`` had no row for the configuration before the first
  recorded run.
- Crosstalk on the new wires is not analysed, as for the rest of the block.
- The x1 spares' delays come from the routed layout at SS and FF only; TT
  was not timed for the connections.
- The top's timing views change in a few arcs (integration notes, release
  1.4). The largest, ``s_axi_rdata[4]``'s clock-to-output at SS (+12.4 ps),
  was traced later to the coupling of the rerouted ``read_go`` wire to the net
  behind that port's output buffer (run record Timing-view arcs of revision
  3).
- The first cross-run of the revision's testbench on release 1.3's synthesis
  netlist in the simulator failed every test at the reset's second core edge
  from a random start, while Verilator passed it; Verilator runs that
  netlist (``tools/README.rst``), and the cause in the simulator was not
  found.

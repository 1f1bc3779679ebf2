Three port faults mended
========================

Release 1.5's RTL failed three tests written from the requirements and the interface specification at the
ports: intake fell below 4 fragments per cycle at tile-column boundaries, a legal stream stopped the unit for good
with ``FLUSH_EN`` 0, and the AXI side took core values one core cycle newer in simulation than in silicon. All
three are RTL faults. They were mended together in the RTL, which now also carries revision 3, and both grades
were laid out again from it. The tests are parts of the ``overlap``, ``flush`` and ``seed`` runs, since the
sign-off bench allows twelve runs. Figures come from this build folder and the development sign-off runs named
below, on commits ``5253365`` (RTL) and ``d7160dc`` (flow).

Before
------

On release 1.5's RTL (revision 3) each new part of the three runs fails, and their old parts pass:

.. code-block:: text

   overlap  8 of 8 two-tile walks across a boundary into banks of column 3: 513 cycles (expected 512)
   overlap  window from tile column 61: 4092 fragments, intake 3.996 fragments per cycle
   overlap  40 lookups to u_bank6 with one release entering: 58 cycles (expected 40)
   flush    FLUSH_EN 0, retry queue of u_bank6 full: no handshake after edge 2503 (limit 468 cycles)
   flush    FLUSH_EN 0, held buffer of u_bank6 full: no handshake after edge 3613 (limit 2,296 cycles)
   seed     CNT_RELEASES read with rvalid after core edge k = 2007: 211, expected 209 (up to k - 3)
   seed     QUIESCENT and an OKAY SEED write at r + 24, one edge early (seed read 3e3, expected 2c9)

The walks that cross into banks {0, 1, 4, 5} took 512 cycles even before the mend, so the run keeps the eight
that cross into {2, 3, 6, 7}, which hold column 3. Bank bit 1 is x[1] ^ x[6] ^ y[9] ^ seed[1], and across a
boundary from an odd tile column x[1] and x[6] both change, so the last quad of one tile and the first of the
next go to the same four banks on consecutive cycles.

Credits
-------

The credit loop is max(k, 1) + 3 cycles for column k, 6 for column 3. The same tests with the lookup credits and
queue depth changed in scratch copies of the RTL:

=======  ====================  ===========  =========================  =================================
credits  two-tile walks        window       40 lookups, one release    bank flops, chains
=======  ====================  ===========  =========================  =================================
4        8 of 8 at 513         3.996        58 cycles                  3,742, 233 or 234
5        512                   4.000        not run
6        512                   4.000        41 cycles
7        512                   4.000        40 cycles                  3,965, 247 or 248
8        512                   4.000        not run                    4,033, over 250 (FLW-0142)
=======  ====================  ===========  =========================  =================================

The walks pass from 5 credits on, since their runs of consecutive lookups to one bank are two long. Seven is the
smallest count at which a bank of column 3 takes a lookup in every cycle with one release entering, and eight does
not fit the chains: the partition flow stopped with ``4033 flops need chains of 253 on 16 scan inputs, over 250``.

Layout
------

The first partition layout, drawn at 53% utilization, grew to 68.958 x 102.600 um. The top's pins stay where
release 1.0 placed them, so on the larger die 44 of them lost their access points and global route stopped with
``[ERROR DRT-0073] No access point for PIN/rel_data[16]. 44 pins have none``. The partition now keeps the released
core of 1,220 sites by 366 rows, which the seven-slot netlist fills to 54.5%, within the floorplan check's
53 +/- 2%. Both grades' outlines, the top's pins and the top's abstract are then release 1.5's.

With a binary write pointer the partition's worst ``func`` path at SS ran from ``lookup_valid`` through a hold
buffer, an AND2 and an AND3 (the pointer compare) to a slot's clock-gate enable, +36.4 ps against the
partition's goal of +45 ps. A one-hot write select leaves one gate after the port's buffers, and the same path
reads +45.3 ps.

The 1 GHz top's clock tree stage stopped with ``[ERROR FLW-0301] Chain 137: 0 scan pins behind net _02274_``.
The placement repair had put a ``CKINVDCx20`` on the chain's way to ``scan_out[137]``, and the restitch followed
buffers and inverters whose names begin with ``INV`` only. It now follows clock inverters too.

Goals
-----

The seven-entry queue and its one-hot write select add 223 flops and 81.9 um2 at synthesis (10,541 to 10,987
cells), 98.2 um2 with the flops counted as scan flops. The 900 MHz partition's area goal takes that with its
1.5%, 2,510 to 2,610 um2, since the layout read 2,590.6 um2. The grade's power goals stay the 900 MHz figures
scaled with the clock, now of the same RTL: the 900 MHz partition draws 24.584 mW (84 uW over release 1.3's
24.50) and the top 207.676 mW, so the goals are 27.313 and 230.728 mW. The grade partition draws 27.312 mW.

The grade top was over its goal in every layout tried (development runs, power and slack only):

===========================================================  ==========  ==========  ========
grade top                                                    power       setup, SS   hold, FF
===========================================================  ==========  ==========  ========
first layout of the mended RTL                               230.98 mW
recovery above 100 ps of slack after the tree (19 cells)     230.86 mW
core samples of ``olu_csr`` behind clock gates               230.78 mW   +17.0 ps    +8.2 ps
repairs aimed at +20 ps instead of +25 ps                    230.77 mW   +24.0 ps    +9.5 ps
recovery above 60 ps (2,336 cells resized, 706 in Vt)        230.730 mW  +31.0 ps    +8.6 ps
recovery above 40 ps                                         stopped
===========================================================  ==========  ==========  ========

Above 40 ps the post-route hold ECO needed 752 cells and the legaliser moved 55 routed ones, so the flow
stopped.

The sample registers of ``olu_csr`` had loaded at every other core edge. Behind clock gates that open only
while a transfer waits they save 53 uW at 1 GHz (``read_sample`` 39.8 uW, ``seed_sample`` 12.2 uW).
The 60 ps setting is kept. The partitions stay 1 uW each under their own scaled figure, and the top's own cells
draw 11 uW more than the clock scales them, so the goal is missed by 2 uW and stands in ``signoff/pending``.

Equivalence
-----------

CI's equivalence check of the placed partition with its RTL (``make bank-equiv``) ended undecided on
``888a655``, in a fresh clone and again in this build:

.. code-block:: text

   diagnosis: suspect: u_pipe.g_tag[0].u_tag.u_macro.ren_in (pin) net net717
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset ...

From reset (``mode: reset``, ``rst_n`` held low two cycles) it was undecided too after 1,234 s. Release 1.5's
partition proves EQUIVALENT in under a minute here. The lookup queue's binary read pointer wraps at 6, so its
value 7 is reached by no run and selects no slot, and there the RTL and the netlist need not agree. With a one-hot
read pointer (``ee3af12``) the same check proves the placed partition EQUIVALENT in mode replace within a minute,
and every bench run passes. CI proved it so in a fresh clone of ``4489f73`` too.

The one-hot read pointer laid out
---------------------------------

``ee3af12`` adds 4 flops and 3.9 um2 at synthesis to a partition (11,013 cells, 3,969 flops in chains of 248 or
249). Laid out with the flow of ``6ae2033``, the 900 MHz partition missed two of its goals in development sign-off
runs (placement, parasitics and slack only):

.. code-block:: text

   shift SS  scan_en -> scan_en_root_0 -> 4 rebuffers -> u_chain.g_link[111] clock gate SE    +36.5 ps
   func SS   lookup_valid -> hold3301 (BUFx3) -> input111 -> INVx4 -> OR2x2 (RVT) -> INVx4
             -> u_input.g_slot[2] clock gate ENA                                          +42.2 ps
   cell_area_um2                                                                        2,629.1

against +45 ps and 2,610 um2. Against ``6ae2033``'s partition the layout held 113 more hold buffers, 94 more
rebuffers and 92 remapped gates for about the same netlist. The flow's repairs aim at zero slack, so a path
between zero and the goal stays as placement leaves it, and the flow read the worst path at +32.9 ps. Each change
was laid out to the end and judged by the same development runs:

==========================================================  ===============  =======  ===========
900 MHz partition                                           setup, SS        hold FF  cell area
==========================================================  ===============  =======  ===========
flow of ``6ae2033``                                         +36.5 ps         +13.3    2,629.1 um2
power recovery above 100 ps after the tree's repair         not run                   2,623.9 um2
setup margin 45 ps in the repairs                           +74.3 ps         +13.8    2,669.1 um2
the same with power recovery above 100 ps                   +78.5 ps                  2,676.2 um2
delay cells open to hold repair                             +56.7 ps         +10.9    2,563.9 um2
delay cells, port buffers BUFx2                             not run                   2,611.3 um2
the same, and SLVT swap under +45 ps after routing (kept)   +46.5 ps         +11.4    2,611.3 um2
==========================================================  ===============  =======  ===========

Opening the kit's delay cells (``HB1xp67`` to ``HB4xp67``) to hold repair took the area down, since one gives
more delay for its 0.058 um2 than a ``BUFx2`` for 0.073 um2, but port buffering then took the smallest buffer,
a delay cell, at 168 ports, 55 of them outputs that drive the top. The port buffers stay ``BUFx2``. A margin in
the repairs bought far more setup than the goal asks, at 40 to 60 um2. The kept setting swaps the cells of paths
under the goal to SLVT once the routed wires are extracted: at 900 MHz 24 cells on 11 ends, which took the
flow's worst path from +31.8 to +41.7 ps and left the routing as it was, since both flavours share footprint and
pins. The scan enable's SE paths are the ones left nearest the goal, since the tree's buffers are SLVT already.
The 1 GHz partition's goal is +10 ps, under which no path lay, and with the delay cells it reads +36.2 ps, hold
+11.6 ps, 2,562.8 um2 and 27.199 mW (``olu_bank_1ghz.toml`` goals: +10 ps, +5 ps, 2,730 um2, 27.309 mW).

Two steps of the top's flow stopped on the new partitions:

- The 1 GHz top's hold ECO put 676 delay cells at 602 pad points, and the legaliser shifted 68 routed cells
  (repair buffers and AO gates at the west edge) by one or two sites along their rows. The stage stopped at its
  limit of 50 moved cells, although it routes the nets of every moved cell again. It now stops only on a cell
  moved more than two sites or off its row, lists each moved cell, and routes moved cells' clock nets again too.
- After that, with the partitions' delay cells, the 1 GHz top's clock-tree stage stopped with ``[ERROR FLW-0301]
  Chain 146: 0 scan pins behind net _09612_``. Placement repair had put a load buffer between the AXI divider's
  ``QN`` and the dont-touch buffer that carries its scan data on, which the restitch looked for on ``QN`` itself.
  It now follows plain buffers to it. The 900 MHz top's final DEF is the same with and without the change.

The 1 GHz top's hold ECO then needed 278 cells at 207 pad points and moved 2 routed cells, and the 900 MHz top's
539 cells at 448 pad points.

The area goal of the 900 MHz partition takes the read pointer's 4.2 um2 (3.9 um2 and the 4 flops as scan flops)
with its 1.5%, as it took the queue's: 2,614 um2. The grade's power goals follow the 900 MHz figures of the same
layouts: 24.580 mW x 1.111 = 27.309 mW for the partition, and for the top 11.169 mW of its own cells and eight
partitions, 207.811 mW x 1.111 = 230.878 mW.

One ``make signoff`` at ``4489f73`` (137 minutes, its layouts already current) gave
SIGNOFF PASS for all four configurations, and every project check passed on both tops:

=============================  ==============  ==============  ==============  ==============
figure                         olu_bank        goby_olu        olu_bank_1ghz   goby_olu_1ghz
=============================  ==============  ==============  ==============  ==============
setup, SS                      +46.5 ps        +93.1 ps        +36.2 ps        +27.1 ps
hold, FF                       +11.4 ps        +8.4 ps         +11.6 ps        +10.4 ps
cell area                      2,611.3 um2     6,163.5 um2     2,562.8 um2     6,165.0 um2
functional peak power          24.580 mW       207.811 mW      27.199 mW       229.949 mW
goal of that power                             208.42 mW       27.309 mW       230.878 mW
flat setup, func SS                            +73.2 ps                        +37.4 ps
flat hold, FF                                  +8.4 ps                         +6.3 ps
hold buffers, on scan links                    4,328, 107                      4,211, 83
=============================  ==============  ==============  ==============  ==============

The retry queue's same-set mutant, drawn as number 92 now, is caught by ``full_tables``. The partition's draw
keeps one survivor, the reset of ``t2_append`` (now 23), and the top's its mutant 14, both explained in the
mutant record.

Tests added
-----------

Four rules had no test, and the partition's mutant of the retry queue's same-set update survived. Checks were
added to existing runs and each was seen to fail on a scratch copy of the RTL broken for it:

======================================  ===============  ======================================================
check                                   run              broken copy and what the check printed
======================================  ===============  ======================================================
retry order, older entry first; a       ``full_tables``  the drawn mutant in ``u_bank0``: "E1 did not launch
younger entry waits while the oldest                     after W1 and W2 were released"; the youngest eligible
of its set is in flight                                  entry picked first: "B1 launched at edge 4509, ahead
                                                         of the older A1 at 4510"
``QUIESCENT`` falls at h + 2            ``seed``         fall one edge late: the read after edge h + 3 returned
                                                         1 and the ``SEED`` write answered OKAY
kept bytes of a partial ``SEED`` write  ``seed``         kept bytes one write behind: "reads 300, expected 100"
move of a partial warp after a bank     ``flush``        one more register on ``bank_full``: taken 21 cycles
stops (n + 11 + 3, n + 257 + 3)                          after the first lookup's handshake, expected 20
======================================  ===============  ======================================================

The second ``SEED`` write is performed 6 core edges after the first, the closest the slave allows, so a kept byte
sampled up to 4 edges late would pass. The move's edge n is found from a lone miss's move, since no document gives
the latency from a fragment handshake to the bank's input queue, so a change that delays both alike cancels out.
The retry-order cases use ``u_bank0`` and ``u_bank1``, and the other banks rely on the run's random queue model.
The twelve runs together took 21.2 s of Verilator CPU time in those measurements, against 20.4 s before.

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
in a scratch build, and every bench run passes. That RTL is not yet laid out to the end or signed off.

Not checked
-----------

- The seed bytes that a partial ``SEED`` write keeps are not tested, because the seed cannot be made to change at
  the edge that a second write samples.
- When the partial warp moves after a bank stops cannot be seen at the ports, so only progress within the run's
  limits is checked. The limits (468 and 2,296 cycles) are the testbench's estimates of a worst-case round trip.
- The fall of ``QUIESCENT`` after a release (edge h + 2) is read from the RTL and not tested.

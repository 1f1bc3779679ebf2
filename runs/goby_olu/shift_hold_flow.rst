Shift hold in the flow's own repair
===================================

The routed top of commit ``1d934c5`` missed hold in shift at the chain inputs of stagger groups 1 to 3 by up
to 339 ps, and a post-route ECO padded 84 of them with 155 cells. The flow's repairs after the clock tree and
after global routing timed ``flow.sdc`` alone. That file times func, with ``scan_en`` free so that the chains
inside group 0 are repaired against ``clk``, but the partitions' chain inputs, ``scan_en`` against the scan
clocks and the paths between stagger groups only appear under the shift and capture constraints.

Shift constraints
-----------------

``shift.sdc`` counted the chain ports of groups 1 to 3 and ``scan_en`` from a partition's clock pin, with a
200 ps allowance for the partition's own tree, only where the mean clock arrival had a single corner and a
built tree. With ideal clocks, or with two corners loaded, it fell back to the plain clock and no allowance, so
the flow, the ECO (which therefore loaded the fast corner alone) and sign-off timed these ports differently.
They now count from the clock pin of a partition of their group in every session: ``u_bank2``, ``u_bank4`` and
``u_bank6``, with ``scan_en`` on ``u_bank6``. The partition's timing view carries its tree from that pin to its
registers, and the allowance covers the distance from the pin to the registers' mean arrival, from which the
specification's port budgets count (up to 174 ps at SS). The reason is written once in the file. Read flat, with
the partitions as netlists, the pin is hierarchical, and the first cell input behind it takes its place. A
first version gave the ports the plain clock there instead, and the flat check then failed shift hold at the
chain inputs by 160.2 ps at SS and 163.6 ps at FF, because the ideal edge of the port lay some 500 ps before
the registers' clock.

Flow
----

``flow/goby_olu/scan_modes.tcl`` reads the func constraints under the mode ``func``, which keeps the flow's
two corners as its scenes, and adds the modes ``shift`` and ``capture`` with a slow and a fast scene each.
``post_cts.tcl`` calls it before the repair after the tree, and ``route_modes.tcl`` (the hook before global
routing) before the repair after global routing, so both repairs meet hold in all three modes. Each stage
prints the worst setup and hold slack of every mode over both corners (``FLW-0291``). The ECO stays as a
scripted stage for what detailed routing leaves short of its 20 ps margin. It now reads both corners and
takes each pin's worst hold over them.

The prototype on the old database after the tree showed what the func-only repair left behind:

.. code-block:: text

   shift_slow  u_bank7/scan_in[14]   -358.6 ps
   shift_slow  u_bank3/scan_in[14]   -353.0 ps
   shift_fast  u_bank7/scan_in[14]   -251.8 ps
   capture     u_csr.write_word[2]   -19.3 ps

Results
-------

=======================================  ======================  ======================
cells added                              before (``1d934c5``)    after (run r4)
=======================================  ======================  ======================
hold repair after the tree               5,703 (4,644 ends)      4,981 (3,804 ends)
hold repair after global routing         4,442 (613 ends)        4,618 (720 ends)
worst chain input hold before the ECO    -339 ps (shift)         +12.0 ps
shift-hold ECO                           155 cells on 84 nets    26 cells on 26 nets
=======================================  ======================  ======================

After global routing, run r4 read +12.3 ps of hold in func, +11.6 ps in shift and +11.6 ps in capture. The
counts after the tree are not alike in other respects, because run r4 also has the new clock muxes and a
padding target 22.8 ps lower (see the group 0 skew record). The ECO moved no cell of the routed layout in
run r4. In run r3 the buffer insertion shifted one cell by one site; the ECO now routes such a cell's nets
again and fails only when more than ten cells move.

Sign-off consistency of the scan clocks
---------------------------------------

With the partition pin as reference, sign-off's port budget check passed every chain port of groups 1 to 3
in earlier runs, although its mean arrival for a scan clock whose registers all sit inside partitions was seen
at the partition pin for groups 1 and 2 and about 168 ps later for group 3. The 200 ps allowance covers either
reading, so nothing fails under it and no pending row is kept for it; the README lists it under the
observations on the tools.

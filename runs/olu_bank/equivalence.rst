Equivalence of the placed netlist
=================================

``make bank-equiv`` proves the placed netlist, with scan flops swapped in and the 16 chains
stitched, equal to the bank RTL. The reference is the RTL as written, without scan_out. The netlist
is written from ``3_place.odb`` without tap cells and without the scan_out ports. scan_en is held at
0, clk is the only clock, and the synthesis stages guide the search. The job runs in
``build/olu_bank/equiv`` with a wall budget of 1,800 s, and only a proof passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
     - exit
   * - placed netlist of the routed run
     - equivalent
     - 0
   * - the same with one AND2x2 (``_10730_``) made an OR2x2
     - not equivalent
     - 1

The passing run found no difference, and a proof checker accepted its certificate, with registers free
(not paired one to one) and scan_en held at 0. On the changed netlist, which was made outside the
repository and removed afterwards, the checker named the read enable of the first tag macro
(``u_pipe.g_tag[0].u_tag.u_macro.ren_in``, net ``net812``) as the suspect. The checker's lines from
both runs are in the tools' log excerpts, section Equivalence of the placed netlist.

Not covered
-----------

- The check holds scan_en at 0, so shift and the chain order are not proved here.
- Registers are compared free, not one to one. A one-to-one claim was not tried.
- The routed netlist (after clock tree, repair and hold buffers) is not checked here. Sign-off's own
  equivalence check covers it.

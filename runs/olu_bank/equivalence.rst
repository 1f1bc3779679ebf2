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

From the passing run::

   [info] [eqcheck] No difference was found.
   [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
   replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

From the run on the changed netlist, which was made outside the repository and removed afterwards::

   [info] [eqcheck] diagnosis: suspect: u_pipe.g_tag[0].u_tag.u_macro.ren_in (pin) net net812
   [info] [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)

Not covered
-----------

- The check holds scan_en at 0, so shift and the chain order are not proved here.
- Registers are compared free, not one to one. A one-to-one claim was not tried.
- The routed netlist (after clock tree, repair and hold buffers) is not checked here. Sign-off's own
  equivalence check covers it.

First global placement: the scan enable tree
============================================

The first placement of the bank (``make bank-place``) is timing-driven, with the scan flops swapped
in after the floorplan and the 16 chains stitched by place after a first, quick placement. It is
timed at the slow corner alone, with ideal clocks and the flow constraints: 5% derate, 33.3 ps setup
uncertainty, 10% on the SRAMs, and scan_en free, with the 245 ps that the bank has for it in shift.
The target is a worst setup slack of -55 ps or better.

Cause
-----

scan_en reaches 3,734 scan flops and 268 clock gates, 4,002 pins in all. Left to the flow, the
timing-driven placement and repair buffer it for slew and pad it further. In the run without the
fix, the path to the worst SE pin passed seven buffers and inverters and ended on a BUFx6f with a
fan-out of 30, whose 100 ps slew raised the SE setup to 89 ps::

   832.7  input external delay       scan_en
   878.7  input186/Y            BUFx6f_ASAP7_75t_SL
   988.7  rebuffer1003/Y        BUFx6f_ASAP7_75t_SL   fan-out 30, slew 61.1
  1017.9  .../data_out[0]/SE    slew 100.6
  -89.4   library setup time
  -29.6   slack (VIOLATED)

Fix
---

After the timing-driven placement, a script removes every repair buffer on scan_en (235 in this
run) and builds a tree by place: SLVT leaf buffers drive clusters of 12 pins, trunk buffers drive 8
leaves, branch buffers drive 6 trunks, and one root drives the branches. The pin moved from the west
end of the north edge to the middle, beside clk, so that the root stands near both its port and its
loads::

   [INFO FLW-0163] scan_en tree over 4002 pins: 235 repair buffers removed; 344 leaf, 45 trunk,
   8 branch and one root.

   832.7  input external delay       scan_en
   900.8  scan_en_root_0/Y      BUFx16f_ASAP7_75t_SL  fan-out 8
   952.0  scan_en_branch_0/Y    BUFx16f_ASAP7_75t_SL  fan-out 6
   977.9  scan_en_trunk_20/Y    BUFx12f_ASAP7_75t_SL  fan-out 8
  1005.1  scan_en_leaf_166/Y    BUFx6f_ASAP7_75t_SL   fan-out 12
  -67.0   library setup time (SE)
    4.8   slack (MET)

Both runs start from the same floorplan, netlist of 10,616 cells and grid; the first leaves the
post-placement hook out.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - repair's tree
     - -29.6
     - -19,162.8
     - u_chain.g_link[79].u_link.data_out[0]/SE
   * - scripted tree (kept)
     - +4.8
     - 0.0
     - u_chain.g_link[99].u_link.data_out[5]/SE

The target is met, and every path group meets in the kept run:

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ps)
     - endpoint
   * - scan_enable
     - +4.8
     - u_chain.g_link[99].u_link.data_out[5]/SE
   * - inputs
     - +32.1
     - tag macro 1 wmask_in[31], from rst_n
   * - macro_writes
     - +32.1
     - the same
   * - clk (register to register)
     - +43.0
     - u_chain.ready_head[7]/D
   * - outputs
     - +131.6
     - wake_valid
   * - macro_reads
     - +259.9
     - u_pipe.t2_pop/D

The two thinnest functional paths, rst_n straight from the port into the SRAMs' write masks and the
ready list pointer that reads the link table and feeds itself in olu_chain, are RTL paths. Both meet,
and they were written up for the RTL.

Checks
------

``make bank-check`` passed: the flow constraints find every object, check_setup reports no
unconstrained endpoint or unclocked register, check_placement is clean, the macros are fixed,
unturned and apart, every supply pin is connected and both supply grids are joined. The floorplan
check passed every item, among them 16 chains of 233 to 234 flops and 7.4% SLVT cells.

Not checked
-----------

Hold was not looked at; it is repaired after the clock tree. The tree's buffers are not dont_touch,
so later repair may resize them. ``signoff run --early`` was not run on the placed DEF, because the
bank has no sign-off configuration yet.

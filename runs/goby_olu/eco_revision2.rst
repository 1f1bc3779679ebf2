Revision 2: functional ECO on the routed top
============================================

Revision 2 changes three things that software sees, all in ``olu_csr``:
``FLUSH_TIMEOUT`` resets to 32, ``CTRL.CLEAR`` also clears ``STATUS.ERROR``
and re-arms the first-error capture, and ``ID`` reads ``32'h4F4C_0002``. The
change is made on the routed, signed-off top of release 1.0 (``v1.0``). The
release's RTL and scripts are unchanged, so ``make`` still rebuilds its
databases, and the partition is the same in both revisions.

How the patch is made
---------------------

- ``eco/revision2/rtl.patch`` and ``tb.patch`` are applied to copies in
  ``build/goby_olu_r2/src`` (``make r2-src``).
- The patched RTL is synthesized with the release's synthesis script,
  unchanged (``make r2-synth``). That netlist is the revision's
  ``files.synth``.
- The equivalence checker compares the release's and the revision's
  synthesis netlists with registers paired (``make r2-diff``). Its verdict
  must be a difference, and every point that it lists must be a register's
  data input. It lists 52 registers.
- ``scripts/eco_cones.py`` takes those registers' fan-in cones from the
  revised netlist, back to register outputs and ports, and writes them as a
  patch for the layout (``make r2-cones``). Before the layout run it counts
  the cone and the release's gates that the rewired registers leave dead.
- ``flow/goby_olu_r2/eco_function.tcl`` puts the cone into the release's
  final database, removes the dead gates, places the new cells with every
  other cell locked, routes the nets whose pins changed, and times the whole
  die in every mode at both corners (``make r2-eco``). ``make r2-final``
  then writes the final database, DEF, netlist, SPEF and GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - register group
     - bits
     - why its next state differs
   * - ``u_csr.s_axi_rdata[1:0]``
     - 2
     - ``ID`` value
   * - ``u_csr.error_flag``, ``error_kind``, ``error_where``,
       ``error_source``, ``error_key``
     - 1 + 2 + 2 + 16 + 24
     - ``CLEAR`` clears the flag and holds the fields in its cycle
   * - ``u_csr.ctrl_flush_timeout[6:5]``, ``flush_timeout[6:5]``,
       ``flush_timeout_less_one[5]``
     - 5
     - reset value 32 in place of 64

The cone holds 285 gates with 346 register outputs and one port
(``s_axi_aresetn``) as leaves, and 444 gates of the release fed only the 52
data inputs.

What the first runs showed
--------------------------

Wired straight to the leaves, the patch loaded the reset register
``u_clock_reset.core_rst_n`` and the port buffer behind ``s_axi_aresetn``.
Setup to ``u_clock_reset.axi_ports_enable`` fell from +89 ps to -17.5 ps, and
the repair resized ``core_rst_n`` and moved it by a row, which changes a sink
of the clock tree. The cone's gates, sized by synthesis without wires, also
left 148 slew misses (up to 393 ps against 227 ps) on nets with many loads.
Hold repair with its defaults then resized 2,697 cells and added 1,428 buffers
to keep slack in hand at ends that met the margin.

The script now takes every leaf that the release already buffers from the
copy in its buffer tree nearest to the new cell (277 cell inputs), keeps
registers, clock gates and clock cells from every repair, repairs slew and
load on the new nets alone, and pads only the ends that miss the hold margin.
Cells of the release stay locked from before each repair until the new cells
are legalised, and the script stops if one of them moved.

Result
------

Figures of the ECO's own timing, on extracted wires (worst slack over every
path group, ps):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - mode, corner
     - setup before
     - hold before
     - setup after patch
     - hold after patch
     - setup final
     - hold final
   * - func, SS
     - 89.3
     - 28.7
     - 88.9
     - 28.9
     - 88.9
     - 28.9
   * - func, FF
     - 257.7
     - 11.5
     - 257.5
     - 11.5
     - 257.5
     - 11.5
   * - shift, SS
     - 94.4
     - 13.4
     - 98.2
     - 14.0
     - 98.2
     - 14.0
   * - shift, FF
     - 261.3
     - 10.1
     - 264.3
     - 1.7
     - 264.3
     - 10.4
   * - capture, SS
     - 2,539.1
     - 13.4
     - 2,537.9
     - 14.0
     - 2,537.9
     - 14.0
   * - capture, FF
     - 2,603.4
     - 10.1
     - 2,602.6
     - 1.7
     - 2,602.6
     - 10.4

The hold miss after the patch was at ``u_csr.ctrl_flush_timeout[5]``'s data
input in the scan modes at FF, and one delay cell closed it. 122 buffers went
on 91 new nets for slew and load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure (frozen check)
     - value
     - goal
   * - cells added
     - 408
     - at most 570
   * - cells removed
     - 444
     - at most 444
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,746
     - at most 2,000

The ECO routed 881 nets whose pins changed, and the router moved the wires of
as many neighbours again. The frozen check found no change of ports, pins,
pin order, outline or clock tree, and only the 444 removed cells in the
placement.

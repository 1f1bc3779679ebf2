Revision 2: functional ECO on the routed top
============================================

Revision 2 changes three things that software sees, all in ``olu_csr``:
``FLUSH_TIMEOUT`` resets to 32, ``CTRL.CLEAR`` also clears ``STATUS.ERROR``
and re-arms the first-error capture, and ``ID`` reads ``32'h4F4C_0002``. The
change is made on the routed, signed-off top of release 1.0 (``v1.0``). The
release's RTL and scripts are unchanged, so ``make`` still rebuilds its
databases, and the partition is the same in both revisions.

The patches, scripts, configuration and make targets that this record names
are no longer on main, where revision 2 is now part of the RTL. They are in
git history at tag ``v1.1``.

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

Testbench cross-runs
--------------------

``make r2-bench-cross`` runs the revision's testbench on release 1.0, on its
RTL and on its synthesis netlist (the kit's cells built from their Liberty,
the partition in RTL, flops from random values), and the release's testbench
on the revision's RTL. Each test runs to its end with the error limit raised,
since a failed check otherwise stops a run in the sign-off's simulator, and
the failed checks of each set must equal the list in ``eco/revision2/cross``.

.. code-block:: text

   r2_cross revision 2 testbench on release 1.0 RTL: 59 failed checks in 12 tests, 59 expected
   r2_cross revision 2 testbench on release 1.0 synthesis netlist: 59 failed checks in 12 tests, 59 expected
   r2_cross release 1.0 testbench on revision 2 RTL: 21 failed checks in 12 tests, 21 expected

- The revision's testbench on release 1.0 fails 16 ``ID`` checks (the first
  read of every test among them), 8 checks of the ``FLUSH_TIMEOUT`` reset
  (for example ``flush: after both resets a partial warp launched after 74
  cycles, expected 42 (FLUSH_TIMEOUT reset 32)``) and 35 checks of the
  ``CLEAR`` pass (for example ``errors: CLEAR with ERROR set, wrong-lane
  handshake at edge c-1: STATUS.ERROR 1, expected 0``). No counter check
  failed, so the counters' boundary is the same in both revisions.
- The release's testbench on revision 2 fails 16 ``ID`` checks and 5 register
  reads of the ``FLUSH_TIMEOUT`` reset, and nothing else. It never reads
  ``ERROR`` after a ``CLEAR`` and never times a launch with the reset
  timeout, so it cannot see the other changes. Because every test reads
  ``ID`` first, each of its sign-off runs on revision 2 stops there.
- The target fails when the expected list is wrong: with two lines taken out
  and one added it stopped with exit 2 and named the unexpected and the
  missing checks.

Mutants of the revision are in the mutant record. The core-side copy of
``FLUSH_TIMEOUT`` keeps a reset value that no port can show, so a mutant of it
survives.

Sign-off
--------

Release run 3 (``c2fc24c``, ``make signoff`` from a clean checkout) rebuilt
release 1.0 and the ECO and ran ``signoff/goby_olu_r2.toml``:
``SIGNOFF PASS goby_olu_r2: 30 passed``, with ``frozen``, ``equiv`` (against
the patched RTL's synthesis) and ``rtl`` (against the patched RTL) among them.
The lines are in ``runs/goby_olu_r2/signoff/summary.txt``.

.. code-block:: text

   pass placement: 0 changes
   pass listed: 0 frozen.except names that match no change
   slack setup/func/SS 0.085168 ns (at least 0), rel_valid[0] to u_router.g_port[0].u_port_gate.u_icg/ENA
   slack hold/shift/FF 0.010524 ns (at least 0), s_axi_aresetn to u_csr.ctrl_flush_timeout[5]$_SDFFE_PP0P_/D

=======================  ====================  ====================
sign-off figure          release 1.0           revision 2
=======================  ====================  ====================
setup, func, SS          +85.6 ps              +85.2 ps
hold, worst, FF          +10.8 ps (func)       +10.5 ps (shift)
power, peak workload     208.4 mW              208.4 mW
IR drop, peak            1.25%                 1.25%
IR drop, shift           0.21% (37.3 mW)       0.21% (37.3 mW)
cell area                7,340.1 um2           7,336.0 um2
=======================  ====================  ====================

The worst hold of revision 2 is the end that the ECO's repair padded, the
reset value of ``ctrl_flush_timeout[5]`` from ``s_axi_aresetn`` in the scan
modes. It meets the margin that the flow keeps (10 ps), as every end of
release 1.0 does.

Not checked: the ECO holds no other net's wiring, so the router's rerouting
of 1,746 nets is judged only by timing, DRC and the frozen figures. Clock
wires near the patch were among them, and the insertion delay and core skew
of revision 2 are in the project's checks.

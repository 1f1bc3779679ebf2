Views of the top for the chip
=============================

The chip places ``goby_olu`` six times as a hard macro. ``make top-views`` writes its abstract and its timing
views from the final database (the ``eco`` flow variant's ``6_final.odb`` and ``6_final.spef``), and
``make top-views-check`` reads them back and times the block as a macro against the routed top. The figures below
come from one run of both on the database written at commit ``9db7b06`` with a modified tree (the database's
SHA-256 begins ``0f0409bc``). The flow has run several times since the views were first written, and the check
passed on three databases in a row, so the figures must be taken again on the one that is handed off.

What the views hold
-------------------

- ``goby_olu.lef``: the 2,876 signal pins as routed, on M4 to M7 at the die edge; ``VDD`` and ``VSS`` as their M8
  and M9 straps (90 and 91 rectangles) with a ``CLASS BUMP`` port on M9 at each of the 188 and 168 feed points of
  the bump list; and M1 to M7 closed over the whole block. The grid's pin stubs at the die edge on M1, M2 and M6
  are left out, since those layers are closed.
- ``goby_olu_slow.lib``, ``goby_olu_typical.lib`` and ``goby_olu_fast.lib`` for the functional mode, each written
  in a session with that corner's cells and the partitions' view of the same corner, from ``view.sdc`` (the
  functional clocks and environment without port drivers or budgets). They hold the clock-to-output arcs, the
  setup and hold arcs of the inputs, the pin capacitances and the insertion delay from ``clk`` to the registers.

The model's arcs run into and out of the partitions where a port's path does: the 128 scan ports of chains 0 to
127 reach the partitions directly, and the check below times them like the rest.

Two gaps of the model
---------------------

The tool's ``write_timing_model`` left two gaps that the check showed and ``flow/goby_olu/views.tcl`` now closes.

- ``axi_clk_out`` had no arc, because its path runs on the clock network behind the divider. The chip derives its
  own ``axi_clk_out`` from that pin, so without an arc the forwarded clock came out ideal and the AXI ports read
  some 540 ps too well in setup (``s_axi_wdata[15]`` at SS: 1,205.8 ps against 661.8 flat). A second model with the
  generated clocks deleted times the path as data, and its arc goes into the view.
- The five handshake outputs (``s_axi_awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``) are launched both
  by the AXI registers and by the core-clock port enable. Where two clocks launch into one output the model keeps
  the core clock's times alone, so its early arcs missed the AXI registers' shorter paths. A third model with the
  port enable disabled gives those paths, and its arcs merge with the view's on the union of the table indices
  (the smaller value in the early group, the larger in the late one). A first version that simply swapped the
  early groups stopped on ``s_axi_rvalid``, whose falling edge is shorter through the enable.

Hold slack without common-path credit on the database of an earlier flow run (SHA-256 ``92592f45``):

==================  ======  ==========  =============  ============
port                corner  flat (ps)   view before    view after
==================  ======  ==========  =============  ============
``s_axi_awready``   SS      +20.75      +64.65         +15.87
``s_axi_arready``   SS      +17.53      +64.71         +12.66
``s_axi_awready``   FF      -5.48       +11.20         -7.88
``s_axi_arready``   FF      -7.25       +11.23         -9.64
==================  ======  ==========  =============  ============

In the layout tool's version in use the model came out byte for byte the same with and without the port drivers, and
with and without the port budgets. ``view.sdc`` leaves both out all the same. OpenROAD's own ``write_timing_model``,
run on the DEF as a trial, read 5 to 48 ps more slack than the flat top in every port group and gave the forwarded
clock no path, so it is not used.

The check
---------

The abstract is read back by the layout tool next to the routed database: every signal pin must match the routed
pin's layer and rectangle, the straps must match the grid, every feed point must fall in its bump port, and M1 to
M7, and only those, must be closed. Each Liberty view is read by ``sta`` into a wrapper that holds one
``goby_olu``, under the block's own port budgets, drivers and loads, with ``axi_clk_out`` generated at the macro's
pin, multicycle paths of one AXI cycle on the AXI ports, and the AXI setup uncertainty on their inputs. The
reference is the routed top in ``sta`` with the partitions as their views, its SPEF and ``func.sdc``. Both sides
count the port budgets from the clock edge at the port, because a macro has no registers for the mean arrival,
and every port is compared at SS, TT and FF.

The view may read at most 10 ps more slack than the flat top, the hold margin that the flow keeps, and at most
25 ps less. Pessimism hides no miss from the chip, and 25 ps, 2.3% of the period, bounds what it costs. The
insertion delay must agree within 20 ps, since the chip uses it only to balance its tree and the arcs already carry
the latency. Input loads must agree within 0.05 fF. Common-path credit is left out on both sides for the
comparison, because a Liberty view cannot carry it, and is printed on its own.

On the ports we spot-checked, the largest gaps come from the layout tool's timer, which writes the views, and not
from the model. On the database before this one (SHA-256 ``e403c77a``), the layout tool's own flat timing read
``s_axi_wdata[15]`` at +158.28 ps of hold at SS, where the view gave +157.80 and ``sta`` flat +179.93.

``make top-views-check``, worst slack of each group without common-path credit and the range of view minus flat
over the group's ports (ps):

============  =====  =======  =======  =============  =======  =======  =============  =======  =======  =============
group         check  SS flat  SS view  SS gap         TT flat  TT view  TT gap         FF flat  FF view  FF gap
============  =====  =======  =======  =============  =======  =======  =============  =======  =======  =============
AXI inputs    setup  385.36   377.32   -8.04..-2.33   594.58   589.04   -7.38..-1.82   708.74   704.57   -5.65..-1.47
AXI inputs    hold   178.12   175.57   -21.88..-2.56  119.30   117.14   -15.50..-2.05  86.63    84.65    -11.84..-1.91
AXI outputs   setup  602.82   600.28   -3.76..-1.93   750.72   748.25   -2.75..-1.35   833.36   831.15   -2.30..-1.21
AXI outputs   hold   -10.15   -12.91   -2.94..-2.36   -18.77   -20.87   -2.71..-2.07   -24.59   -26.30   -2.08..-1.70
fragment in   setup  600.02   600.06   -5.33..+0.18   620.68   620.70   -4.04..+0.13   635.06   634.00   -3.00..+0.14
fragment in   hold   -358.45  -359.25  -0.84..+0.04   -280.19  -280.69  -0.55..+0.05   -235.92  -236.29  -0.58..+0.01
fragment out  setup  -151.01  -151.71  -0.80..-0.71   52.11    51.60    -0.51..-0.42   163.33   162.91   -0.42..-0.24
fragment out  hold   598.33   598.08   -0.26..+0.08   429.47   429.27   -0.23..-0.16   335.22   335.01   -0.22..-0.13
launch in     setup  616.13   616.20   +0.07          651.46   651.53   +0.07          670.77   670.68   -0.09
launch in     hold   -324.26  -324.34  -0.09          -262.61  -262.67  -0.06          -227.88  -227.97  -0.09
launch out    setup  -137.05  -137.51  -0.94..-0.36   70.64    70.45    -0.62..-0.16   184.20   184.15   -0.41..-0.02
launch out    hold   527.70   527.60   -0.37..+0.15   392.33   392.03   -0.50..-0.06   318.26   318.00   -0.52..-0.07
release in    setup  572.81   572.88   -4.86..+0.18   565.17   565.25   -3.14..+0.15   563.32   563.41   -2.31..+0.14
release in    hold   -361.76  -361.81  -0.12..+0.08   -282.73  -282.84  -0.11..+0.01   -241.42  -241.53  -0.12..+0.01
release out   setup  -278.69  -279.00  -0.48..-0.31   -73.34   -73.51   -0.22..-0.17   40.36    40.32    -0.11..-0.04
release out   hold   633.81   633.76   -0.28..-0.05   461.61   461.29   -0.47..-0.32   365.32   365.10   -0.35..-0.22
reset         setup  604.49   604.51   +0.02          599.08   599.13   +0.05          597.56   597.59   +0.04
reset         hold   -388.69  -388.57  +0.12          -295.30  -295.29  +0.01          -243.59  -243.58  +0.01
scan in       setup  689.22   689.25   -0.20..+0.34   786.73   786.81   -0.16..+0.28   834.22   834.28   -0.10..+0.20
scan in       hold   -354.37  -354.41  -0.34..+0.16   -276.44  -276.56  -0.26..+0.15   -237.16  -237.23  -0.18..+0.11
scan out      setup  -234.68  -234.93  -1.58..+0.02   88.45    87.92    -1.09..-0.23   262.74   262.20   -0.71..+0.01
scan out      hold   631.88   631.83   -1.53..+0.10   458.07   457.81   -0.85..-0.06   361.23   361.05   -0.67..-0.16
============  =====  =======  =======  =============  =======  =======  =============  =======  =======  =============

The slacks are against budgets counted from the clock edge at the port, so they are not sign-off's, and the hold
slack of the core inputs is negative by about the insertion delay. The 22 AXI input bits that nothing reads
inside have no arcs in the view, as the check requires. The worst AXI gap is the hold of ``s_axi_arvalid``
(+233.19 flat, +211.31 view at SS). With common-path credit the flat top reads 55 to 64 ps more slack on the AXI
ports at SS, 40 to 47 at TT and 32 to 38 at FF, which the chip does not get from the view.

Insertion delay from ``clk``, early and late (ps), and input loads:

======  ====  ==============  ==============  ======================
corner  edge  flat            view            largest load gap (fF)
======  ====  ==============  ==============  ======================
SS      rise  203.9 / 498.9   214.0 / 484.4   0.0000
SS      fall  211.0 / 520.5   220.7 / 504.9
TT      rise  157.6 / 379.4   165.4 / 368.5   0.0000
TT      fall  164.1 / 395.2   171.0 / 383.8
FF      rise  132.9 / 319.4   139.5 / 310.2   0.0000
FF      fall  138.7 / 331.9   144.9 / 322.3
======  ====  ==============  ==============  ======================

Result: ``PASS``. The check was then run on a copy of the views with the slow setup arc of ``frag_valid[0]`` 40 ps
shorter and the ``clk`` pin 1 um higher (``make top-views-check-broken``), and failed on both::

    miss: abstract: clk has {M6 0 12776 69 12808}, the layout {M6 0 11776 69 11808}
    miss: SS frag_in setup: frag_valid[0] setup flat 600.02 view 640.06 ps
    FAIL

Scan modes
----------

No scan-mode views are written. The check prints the scan clocks' insertion delay on the routed top with the
partitions' views, which the chip needs with the shift and capture budgets (early and late, ps):

==========  =========  ==============  ==============  ==============
mode        clock      SS              TT              FF
==========  =========  ==============  ==============  ==============
shift       scan_clk0  424.6 / 519.4   317.8 / 393.4   258.9 / 327.5
shift       scan_clk1  435.5 / 511.2   333.6 / 390.0   276.6 / 325.5
shift       scan_clk2  437.8 / 513.4   338.4 / 395.4   283.0 / 332.9
shift       scan_clk3  434.1 / 509.5   336.2 / 393.2   281.8 / 331.8
capture     scan_clk0  424.6 / 519.4   317.8 / 394.9   258.9 / 332.2
==========  =========  ==============  ==============  ==============

Not checked
-----------

- The abstract has no antenna figures on its pins, and it was read only by the layout tool and by OpenROAD.
- The views carry no common-path credit, so the AXI ports are pessimistic by the amounts above.
- The model's early insertion delay ran 6 to 10 ps later than the flat top's and its late one 9 to 16 ps
  earlier, inside the 20 ps bound. Release 1.3 traced it to the derates, which the flat side applied and the
  view does not carry, and the check now compares both without them (section Release 1.3).
- The view reproduces the layout tool's own flat timing to within 0.5 ps on the spot-checked ports only
  (``s_axi_wdata[15]`` and ``launch_ready`` on two earlier databases); that comparison is not part of the check.

Release run
-----------

``make handoff`` after release run 2 (commit ``dc23bb5``) wrote the views from the signed-off database and ran the
check again: ``PASS`` at SS, TT and FF, with the SS figures above unchanged (for example AXI input hold 237.15 ps
flat against 175.57 ps through the view after 59.03 ps of common-path credit, and release input setup 572.81
against 572.88 ps).

Release 1.2
-----------

In release run 5 (commit ``38f83e0``) ``make handoff`` wrote the views of the new layout and their check failed
on one port at every corner:

.. code-block:: text

   FIGURE view_SS_axi_in_setup_ps flat 348.24 crpr_credit 19.41 flat_no_crpr 328.83 view 290.61 ...
   miss: SS axi_in setup: s_axi_aresetn setup flat 328.83 view 290.61 ps
   miss: TT axi_in setup: s_axi_aresetn setup flat 581.47 view 544.49 ps
   miss: FF axi_in setup: s_axi_aresetn setup flat 716.14 view 680.25 ps

The view was right and the check's constraints were not. Flat, the worst setup path from ``s_axi_aresetn`` ends
at the port enable ``u_clock_reset.axi_ports_enable``, a core-clock register, which takes ``clk``'s setup
uncertainty of 33.3 ps. In the new layout that path carries nine hold buffers from the ECO, so it has become the
port's longest arc. The check's macro side relates every AXI input arc to ``clk`` and gives all of them the AXI
uncertainty of 66.6 ps, because the AXI registers capture most of them. The path reports at SS show the 33.3 ps
difference, and the arc itself accounts for the remaining 4.9 ps:

.. code-block:: text

   flat   -33.30  clock uncertainty       -22.51  library setup time   328.83  slack
   macro  -66.60  inter-clock uncertainty -221.22 library setup time   290.61  slack

The flat side now gets the same inter-clock rule from ``axi_clk_out`` to ``clk`` (``scripts/view_sta.tcl``),
so both sides are timed under one set of constraints. No limit of the check changed. On release run 5's views
the check then passed, with ``s_axi_aresetn`` at 295.53 ps flat and 290.61 ps through the view at SS, and the
broken copy still failed on both of its faults. The integration notes already gave the chip the AXI
uncertainty on every path from ``axi_clk_out`` into the macro.

Release run 6 (commit ``e84dcdf``) wrote the views again from the same database and the check passed at every
corner, with the AXI inputs' setup at 295.53 ps flat and 290.61 ps through the view at SS (view minus flat
-13.27 to -0.59 ps over the 36 timed ports). The AXI inputs' hold comes nearest the bound: one port reads
24.53 ps less through the view than flat at SS, against the 25 ps allowed, while the group's worst slack is
151.55 ps flat and 149.78 ps through the view. The view is pessimistic there. ``make handoff`` then collected 56 files with the manifest.

Release 1.3
-----------

In release run 7 (commit ``dd482f5``) ``make signoff`` passed at both levels, and ``make handoff`` wrote the
views of the new layout, whose check then failed on the insertion delay alone, at SS:

.. code-block:: text

   FIGURE view_SS_insertion_rise_ps flat 186.8 488.3 view 196.0 465.3
   FIGURE view_SS_insertion_fall_ps flat 193.7 507.5 view 202.2 483.1
   miss: SS insertion delay, rise late: flat 488.3 view 465.3 ps
   miss: SS insertion delay, fall late: flat 507.5 view 483.1 ps

The latest register is the same on both sides (``u_repacker.g_lane[29].lane_q[54]`` on the rising edge,
``u_gather.ahead[16]`` on the falling one). With every derate set to 1.0 for the measurement, the flat top read
465.0 and 483.3 ps, within 0.4 ps of the view. The view carries the latency without on-chip variation, and the
flat side had it with the 5% late and early derates. That is the gap that release 1.2's record left untraced
(the view's early insertion 6 to 10 ps later and its late one 9 to 16 ps earlier): 5% of the insertion, which
grew past the 20 ps bound as the top's insertion changed.

The check now measures the insertion without derates on both sides, restores them for the ports, and prints
the derated flat figure beside it. No bound changed, and every port figure of the check is the same as before.
The broken copy of the views now also moves the slow late insertion by 30 ps, and the check failed on it
(``SS insertion delay, rise late: flat 465.0 view 495.1 ps``) as well as on the shifted arc and the moved pin.

======  =============================  ==================  ===========================
        flat, no derate, early / late  view, early / late  flat, derated, early / late
======  =============================  ==================  ===========================
SS      196.7 / 465.0 (rise)           196.2 / 465.1       186.8 / 488.3
        203.9 / 483.3 (fall)           202.4 / 482.9       193.7 / 507.5
TT      152.9 / 356.5 (rise)           152.6 / 356.6       145.3 / 374.4
FF      130.1 / 300.7 (rise)           129.8 / 300.7       123.6 / 315.7
        137.0 / 314.3 (fall)           135.8 / 314.2       130.1 / 330.0
======  =============================  ==================  ===========================

Release run 8 (commit ``e5f0fad``, tag ``v1.3``) repeated ``make signoff`` and ``make handoff`` from a clean
checkout with this check.

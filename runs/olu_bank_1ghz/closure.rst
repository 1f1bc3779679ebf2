Closure of the 1 GHz partition
==============================

The grade's partition is the released RTL synthesized and laid out at a core period of 1.000 ns with the
released flow settings, the grade's constraints and release 1.4's outline. Release 1.4's partition timed at the
grade's constraints misses setup by 40.6 ps on the tag write path and by 26.4 ps at ``t2_base`` (run record
Release 1.4 at the 1 GHz grade's constraints). Synthesis at the grade's clock and a new placement closed both at
the first layout, so the work of the grade's partition went into the drop-in outline and the power bound. All
figures below are development sign-off runs in this session's build folder.

Runs
----

============  ============================================  ==========  ========  =========  ===========  =========
run           layout                                        setup, SS   hold, FF  power      cell area    verdict
============  ============================================  ==========  ========  =========  ===========  =========
p1            released settings at 1.000 ns                 +31.2 ps    +12.3 ps  27.204 mW  2,484.3 um2  FAIL
p2            release 1.4's outline, power recovery         +30.2 ps    +13.2 ps  27.193 mW  2,482.3 um2  PASS
              above 100 ps
p3            as p2, recovery above 60 ps                   +51.6 ps    +13.5 ps  27.195 mW               not kept
============  ============================================  ==========  ========  =========  ===========  =========

Setup is the worst of every mode at SS. In p1 and p2 it is the shift mode's ``scan_en`` paths; func at SS reads
+55.1 ps in p2, on the clock-gate enables of ``u_input``'s slots fed from ``lookup_valid``. p1 ran whole, p2
whole twice (the second after a change of a comment in the configuration, which rebuilt the layout with the same
DEF and a new GDS date), and p3 ran slack and power only.

p1 failed two goals:

.. code-block:: text

   goals fail die_area_um2 6876.1 (at most 6871)
   goals fail power_mw 27.204 (at most 27.2)

Outline
-------

The released outline is drawn from the netlist's area at 53% utilization. The grade's netlist gave a core of
65.934 um instead of 65.880 um, a die of 68.094 um, and the pins, which follow the die's tracks, all moved; the
abstract comparison with release 1.4 failed on the size and on 268 pin shapes. The grade's footprint script draws
release 1.4's 1,220 sites by 366 rows, and the abstract then compares equal (``make grade-lef-compare``). The
cells and macros fill it to 48.9% before the scan swap.

Power
-----

The bound is release 1.3's 24.50 mW times 1.111. The SRAMs take 23.86 mW of p2's 27.19 mW, so the rest of the
partition has 3.33 mW. Against release 1.3 scaled with the clock, the flops read +0.003 mW, the clock buffers
+0.019 mW, the rebuffers +0.002 mW and the hold buffers -0.013 mW. Leakage of the standard cells is 0.04 mW, so
Vt recovery has little to give. The recovery after the tree's repair gives drive strength back on paths that
keep more than the 100 ps that a fix through an x1 spare needs. p1 and p2 differ in both outline and recovery,
and the two were not measured apart. p3 lowered the margin to 60 ps and drew 2 uW more, so the margin stayed at
100 ps. The partition ends 7 uW under its bound, which the top's budget shares eight times.

Not checked: the recovery alone on p1's outline, and any change of the partition's clock tree.

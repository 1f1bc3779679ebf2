Closure of the 1 GHz top
========================

The grade's top is revision 3's patched RTL synthesized and laid out at 1.000 ns on the grade partition's views,
with the released top's settings and the grade's constraints. Its die, pins and partition places follow from the
partition's outline. Release 1.4's top meets setup at the grade's constraints with +29.2 ps (run record Release
1.4 at the 1 GHz grade's constraints), and every layout below met setup and hold. The work went into the power
bound, which the top shares with eight partitions. Figures are development sign-off runs: t1 ran slack only, t2
and t3 slack and power, t4 whole.

Runs
----

====  ===================================================  ==========  ========  ============  ===============
run   layout                                               setup, SS   hold, FF  own peak      peak with the
                                                                                 power         partitions
====  ===================================================  ==========  ========  ============  ===============
t1    released settings, first partition layout            +73.6 ps    +12.0 ps
t2    released settings, partition p2                      +61.5 ps    +8.9 ps   12.580 mW     about 230.12 mW
t3    repairs aimed at +25 ps                              +28.5 ps    +7.7 ps   12.572 mW     about 230.12 mW
t4    t3 with BUFx6f driving every leaf cluster            +58.3 ps    +10.1 ps  12.413 mW     229.96 mW
====  ===================================================  ==========  ========  ============  ===============

The peak with the partitions counts each copy at p2's 27.193 mW. Only t4 ran whole, with SIGNOFF PASS on 29
checks:

.. code-block:: text

   goals pass setup_slack_ns 0.058281 (at least 0.01)
   goals pass hold_slack_ns 0.010101 (at least 0.005)
   goals pass cell_area_um2 6148 (at most 6690)
   goals pass power_mw 229.96 (at most 230.1)

Power
-----

The bound is release 1.3's 207.13 mW times 1.111, 230.12 mW, given as 230.1 mW. The partitions stand 0.23 mW
under their share, and the top's own cells 0.23 mW over theirs, so t2 sat on the bound. By class against
revision 3's top scaled with the clock, the flops, the rebuffers and the hold buffers matched, and the clock
buffers of type BUFx12f drew 0.20 mW more. Leaf buffers behind the top's clock gates made the difference: 159
BUFx12f among them in t3 against 105 in revision 3. The tree builder created 837 clock buffers against 832, so
it chose larger leaf drivers rather than more of them.

The first try, t3, aimed the repairs at +25 ps, since the grade's goal is +10 ps and the flow reads setup 10 to
20 ps under sign-off. It removed 0.05 mW of rebuffers and gave it back in other logic. A second try ran the
repairs without their near-miss finish, which may size clock cells. The final netlist kept 467 BUFx12f against
469, so that try was neither measured for power nor kept. t4 makes BUFx6f the driver of every sink cluster of the
leaf trees, and the clock power fell from 4.254 to 4.114 mW. The leaf trees keep their skew bound of 20 ps, and
the flat clock check reads the insertion and skews of t4 (``make checks-grade``).

Not checked: a leaf tree with smaller clusters, and the top's own clock power against release 1.4's by tree.

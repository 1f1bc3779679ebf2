Skew within shift group 0
=========================

Group 0 holds the top's own registers, the AXI clock divider, the AXI registers and the two partitions of
column 0. Its skew in shift was 237.1 ps at SS and 150.2 ps at FF, against the specification's 100 ps, on the
routed top of commit ``1d934c5``. Groups 1 to 3 read 17.5 ps.

Cause
-----

The clock measurement's arrivals at SS in shift placed one register far ahead of the rest:

.. code-block:: text

   278.2 ps  u_clock_reset.axi_divide$_SDFF_PP0_/CLK
   471.9 ps  u_csr.error_clear_command$_SDFF_PP0_/CLK   (earliest of the others)
   518.7 ps  u_bank0/u_pipe.g_tag[0].u_tag.u_macro/rclk (latest)

In func the divider must run early: its output, an inverter, the AXI clock mux and the AXI leaf tree sit in
front of the AXI registers, which must line up with the core's, so the divider hangs on a tap of its own that
the padding leaves bare. In the scan modes the divider is an ordinary scan register of group 0, and that tap
still clocked it some 200 ps before the others. The AXI registers themselves were already balanced in the scan
modes through the padded scan input of the AXI clock mux.

Fix
---

- The divider takes its clock through a clock mux of its own, ``u_clock_reset.u_divider_mux``, selected by
  ``scan_mode``. Both inputs are group 0's clock in the RTL, so the function is unchanged.
- The trunk script drives the mux's func input from the divider's tap and its scan input from a second tap on
  the same station, which also feeds the AXI clock mux's scan input. After the tree is built, the padding
  script puts stages on the scan input until the divider meets the mean of the other group 0 registers in
  capture, in two passes, as it already did for the AXI clock mux.
- The first run with the new mux moved the padding target from 492.7 ps to 543.9 ps: the divider's tap was the
  latest tap before padding, and the mux and the loaded tap net lengthened it. Every clock mux was then made an
  SLVT AO22, the divider's tap drives only the mux's func input and sits beside it, and the AXI port enable,
  first clocked with the divider, moved to the group 0 tree, where it counts as a core register.

Results
-------

Development runs of the top flow on the unchanged partition, measured flat by ``make checks-clocks``:

===================================  ====================  =====================================
figure                               before (``1d934c5``)  after (run r4)
===================================  ====================  =====================================
skew in group 0, shift, SS / FF      237.1 / 150.2 ps      26.7 / 27.2 ps
skew in groups 1 to 3, SS / FF       17.5 / 11.7 ps        17.5 / 11.7 ps
padding target                       492.7 ps              469.9 ps
insertion delay, func, SS / FF       522.5 / 328.0 ps      503.9 / 327.9 ps
core skew, func, SS / FF             34.5 / 37.3 ps        37.6 / 37.2 ps
closest group edges, shift, SS / FF  1,152 / 1,192 ps      1,126 / 1,179 ps
divider scan-input stages                                  16 (-4.2 ps from the mean in capture)
===================================  ====================  =====================================

Run r1, with the RTL mux alone, had the target at 543.9 ps and 591.7 ps of insertion at SS, and the enable on
the divider's clock put 193.2 ps of core skew into func. Those figures led to the second and third steps of the
fix. The final figures are those of the sign-off run named in the README.

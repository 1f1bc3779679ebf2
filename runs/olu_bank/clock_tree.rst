Clock tree of the bank
======================

The top brings clk to the partition pin after a trunk of 400 to 450 ps, and flat insertion must stay
under 595 ps with core skew under 100 ps at SS and FF. We aimed for about 120 ps of insertion inside
the bank and 30 ps of skew. The tree feeds 833 ungated registers, 268 clock gates (256 with 8
registers, 12 with 71) and the five clock pins of the three SRAMs. The tree is built by
``make bank-cts`` with the settings in ``flow/olu_bank/config.mk`` (section CLOCK TREE) and the hooks
``pre_cts.tcl`` and ``post_cts.tcl``.

Insertion
---------

The first tree, built with RVT buffers, had five levels and 245 to 254 ps of insertion at SS by the
builder's own estimate. A clock gate of the smallest drive takes 37 to 60 ps at SS, and the builder
balanced every gate with a buffer below it. SLVT buffers brought the same five levels to 175 to
191 ps. Changes to the cluster size and slew target moved this by less than 10 ps.

We also tried a tree of our own in three levels (root, branch, leaf buffer or gate). It reached
130 ps for ungated registers but 200 to 230 ps behind the gates, because the root net spans the
whole block and each gate's clock pin loads 2 fF. We kept the builder's tree.

SRAM clock pins
---------------

The SRAM clock pins are taken off clk before the tree is built and hung on the register tree after
it. Joined straight to the nearest leaf, the three SRAMs (25 fF a pin) loaded one BUFx4 with 83 fF::

   13   82.7  232.3  101.3 1344.5 ^ clkbuf_leaf_50_clk/Y (BUFx4_ASAP7_75t_SL)
              233.3    8.4 1352.9 ^ u_input.rel_data[36]$_DFF_P_/CLK

Each SRAM now has a BUFx12f of its own beside its pins, fed from the net above the nearest leaf::

   [INFO FLW-0174] u_pipe.g_tag\[0\].u_tag.u_macro clock pins on clk_sram_6594, fed from clknet_3_3__f_clk.

.. list-table::
   :header-rows: 1

   * - tree
     - latency at SS (ps)
     - latest sink
     - clock slew limit
   * - RVT buffers, SRAMs on a leaf
     - 154 to 289
     - tag macro rclk
     - 12 pins over 227 ps
   * - SLVT buffers, SRAM buffers (kept)
     - 153 to 209
     - tag macro rclk
     - met

SRAM clock buffers and supply drop
----------------------------------

The first whole sign-off run failed static drop at exactly these buffers. Placed at the SRAM pins,
legalization put them at the first site beside the halo, at the end of the top rows, where the rails
run furthest from an M5 strap::

   fail drop/VDD: 0.45543 % (at most 0.4), 3.19 mV at clk_sram_6594 (13.068, 98.01)
   fail drop/VSS: 0.43629 % (at most 0.4), 3.05 mV at clk_sram_6595 (37.26, 98.28)

Each buffer now stands 4 um beyond the halo (``BANK_SRAM_CLOCK_OFFSET``). The worst drop fell to
1.99 mV (0.28%), which passes.

Figures after routing
---------------------

From the last whole ``signoff run signoff/olu_bank.toml`` (extracted, clocks propagated, the
configuration's BUFx4 on the clk port), on the RTL with the bank's own reset register:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - mean register clock arrival, SS / TT / FF
     - 171.8 / 127.7 / 104.3 ps
   * - register clock skew
     - 17.5 ps
   * - port register skew
     - 9.6 ps
   * - clock slew at registers
     - 29.5 ps
   * - worst hold (FF)
     - +13.0 ps

The tree builder reported 180 to 196 ps at SS with 16 ps of skew. The flow's report after routing
(``build/olu_bank/reports/6_final.rpt``) counts the 5% derate into the spread and includes the SRAM
clock pins, which are the latest sinks at both corners:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register (ps)
     - latest sink (ps)
     - spread (ps)
   * - SS
     - 149.1
     - 204.5 (east tag macro rclk)
     - 55.4
   * - FF
     - 91.7
     - 127.2 (east tag macro rclk)
     - 35.5

The timing views, written without the port's driving cell, read 126 to 178 ps (slow), 99 to 138 ps
(typical) and 83 to 117 ps (fast).

Hold repair after the tree inserted 990 buffers at a margin of 15 ps, and global-route repair
another 118.

Misses
------

- Insertion is about 150 ps inside the bank at SS, not 120. With a trunk of 450 ps the flat insertion
  would reach about 600 ps, over the 595 ps limit, so the top's trunk must stay under about 430 ps.
- The gates are clocked 80 to 110 ps before the registers' mean arrival, against which the scan_en
  budget counts. scan_en into the gates' SE pins misses in shift at SS: -35.6 ps over 426 endpoints
  in the last run, -16.4 ps over 1,441 in the run before it on another placement. With a separate SE
  tree for the gates, built after placement, the worst SE slack after the tree went from -44.6 to
  -31.5 ps (the SRAM buffers came in the same run). Two further tries were dropped. A feed straight
  from the port, built after the tree, ended at -52.5 ps after repair. Gates marked as leaves of the
  tree gained 8 ps before repair but left 128 ps of clock slew at the registers behind them.

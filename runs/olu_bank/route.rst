Routing of the bank
===================

The bank routes on M2 to M6, clocks on M4 to M6, and the top routes M7 over it. ``make bank-grt``,
``bank-route`` and ``bank-final`` each restart from the database that the stage before saved.

Global route
------------

The first routes overflow between the scan flops of the link table, and the router's extra
iterations clear nearly all of it. In the routing run before the last RTL change the final
congestion report had no overflow. On the last netlist one M2 edge stays a track over its adjusted
capacity, with real tracks free, and the detailed router routes it without a violation. The first
routes overflowed by 1,235 tracks on 636 gcell edges (301 edges short of tracks), and the final
report leaves 1 track on 1 M2 edge, where 15,839 of 123,685 resources (12.81%) are used. The
router's lines are in the tools' log excerpts, section Routing of the bank.

The edge is at (42.18, 18.81) to (42.75, 19.38) um, among SDFH flops and a scan_en leaf buffer. We
tried three changes, and none cleared it, so the platform's settings stay:

.. list-table::
   :header-rows: 1

   * - global-route setting
     - overflow left
   * - platform, 25% kept back on every layer (kept)
     - 1 track, 1 edge
   * - 20% kept back on M2
     - 1 track, 1 edge
   * - 10% kept back on M2
     - 1 track, 1 edge
   * - 10% kept back on every layer
     - 1 track, 1 edge
   * - 100 congestion iterations
     - 1 track, 1 edge (the router stops after 6)

Repair at global route added 118 hold buffers. Antenna checks found nothing at global and at detailed
route, as expected, because the kit has no antenna rules.

Detailed route
--------------

The first detailed route left 418 violations after 10 rounds, every one at x = 33.9 um on M4 and
M5, along the pin edge of the east tag macro (metal spacing, end-of-line spacing and corner spacing
between pin wires and the macro's own supply bars). The first in the router's report is a metal
spacing between net ``_03801_`` and VDD on M4, from (33.908, 66.768) to (33.925, 66.768) um. The
router's lines are in the same section of the tools' log excerpts.

The west tag macro, with the same orientation and pins, had none. Its left edge was 24.57 um from the
west tag's, which is 511.875 M5 pitches, so the router met the east tag's pins at another phase of the
M5 tracks. ``macros.tcl`` now puts every macro a whole number of 0.432 um (8 sites, 9 M5 tracks) from
the west tag. The next route closed with no violation (the router's report is empty).

.. list-table::
   :header-rows: 1

   * - run
     - east tag x (um)
     - router violations
   * - first route
     - 25.650
     - 418
   * - macros on the 0.432 um step (kept)
     - 25.272
     - 0

After routing
-------------

From the last whole sign-off run (``signoff run signoff/olu_bank.toml``) on the routed bank:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, functional SS / TT / FF
     - +74.1 / +156.1 / +204.3 ps
   * - setup WNS, shift SS
     - -35.6 ps, 426 of 12,124 endpoints, 4.23 ns in all
   * - hold WNS, FF
     - +13.0 ps
   * - router violations, DRC markers judged
     - 0, 0
   * - wire length, vias
     - 84,638 um, 145,632
   * - placed cells, cell area, utilization
     - 13,426, 2,473 um2, 57.9%
   * - power, worst static drop
     - 24.1 mW, 0.28%

The flow's own final report reads -38.1 ps and +14.0 ps, within 3 ps of sign-off. Before the RTL
registered rst_n inside the bank, rst_n into the east tag macro's write mask missed by 15.0 ps at
SS (23 endpoints). The shift misses are scan_en into the clock gates, written up in the clock tree
record.

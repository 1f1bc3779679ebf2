First floorplan of the bank
===========================

The partition is designed once and placed eight times, four as drawn in the south row and four
mirrored about x in the north row, so its pins all sit on the north edge, which faces the spine in
both rows. This run (``make bank-floorplan`` on the netlist of the first full synthesis) set the
outline, the pins, the macros, the taps and the power grid.

Outline
-------

The core holds the synthesized cells, with every flop counted at the area of its scan twin, and the
LEF area of the three macros at 53%, with height over width near 1.5. It is drawn in whole rows and
sites, with an even row count, so that a mirrored copy stays on the row grid::

   [INFO FLW-0105] Core 65.880 x 98.820 um for 3450.8 um2 of cells and macros at 53.0%.
   [INFO FLW-0151] Floorplan outline 68.040 x 100.980 um.

The outline is smaller than the plan's first estimate of 85 x 125 um, because the bank has 10,616
cells, not 24,000. The floorplan check reads 53.1% on the floorplan DEF, with the scan flops in
place, and a height over width of 1.484.

Pins and macros
---------------

All 267 signal pins are on M5 along the north edge, one every four tracks (0.192 um), in a fixed
order from scan_in at the west end to scan_out at the east end. scan_en and clk sit mid-edge, nearest
the middle of the trees that they feed.

The tag macros stand at the west corner and a third of the way across, both mirrored about y (MY) so
that their pins face east into the logic. The held buffer stands at the east corner as drawn (R0),
with its pins facing west. The orientations come from a two-coloring of "same" and "facing"
relations, and none is a rotation, so the mirrored copies are legal::

   [INFO FLW-0115] Macro u_pipe.g_tag\[0\].u_tag.u_macro at 1.08 66.288 MY.
   [INFO FLW-0115] Macro u_pipe.g_tag\[1\].u_tag.u_macro at 25.65 66.288 MY.
   [INFO FLW-0115] Macro u_wake.u_held.u_macro at 50.22 57.888 R0.
   [INFO FLW-0122] 498 rows, each with a tap; 0 removed.

Every macro is flush with the north core edge and has a keep-out of 3 um beside it and 2 um above
and below. The two channels between the macros are 16.2 um wide.

Power grid
----------

M1 and M2 rails, M5 straps at 2.7 um, M6 straps at 2.7 um (the block's supply pins), and M5 straps at
2.7 um across the SRAMs' M4 supply bars. The first grid had the stock M5 pitch of 5.4 um. Rows beside
the macros then end up to 5 um from the nearest strap, and a static drop estimate on the placed design
of an earlier netlist of the same day (10,430 cells) gave 0.75% on VDD, against the partition's share
of 0.4%. Halving the M5 pitch brought the same netlist to 0.32% on VDD and 0.44% on VSS, and the
netlist of this run to 0.23% and 0.21%.

.. list-table::
   :header-rows: 1

   * - netlist, M5 strap pitch
     - worst drop VDD
     - worst drop VSS
   * - 10,430 cells, 5.4 um
     - 4.71 mV (0.75%)
     - 4.54 mV (0.72%)
   * - 10,430 cells, 2.7 um
     - 2.03 mV (0.32%)
     - 2.76 mV (0.44%)
   * - 10,616 cells, 2.7 um (kept)
     - 1.47 mV (0.23%)
     - 1.34 mV (0.21%)

These figures are estimates: the power is the timer's 19.0 to 19.1 mW at an input activity of 0.3
with the SRAMs' typical views, every M6 strap is a feed, and the parasitics are those of placement.
The specification's 25 to 30 mW per partition would raise them by a third to a half, which the kept
grid still holds. The worst cells sit at row ends beside the second tag macro. The grid is to be
checked again with the workload's activity at sign-off.

Not checked
-----------

Routing congestion from the denser M5 straps has not been looked at; it shows at global route.
The LEF abstract (``build/olu_bank/olu_bank_floorplan.lef``) has not been read by the top yet.

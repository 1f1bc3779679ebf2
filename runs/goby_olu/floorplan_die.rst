Die size from the partition abstract
====================================

The top's die is derived in ``flow/goby_olu/geometry.tcl`` from the partition abstract that the floorplan stage
loads, so it follows the partition as the partition's own flow changes it. Two rows of four partitions sit on either
side of the spine: ``u_bank0``, 2, 4 and 6 in the south row as drawn (R0) and ``u_bank1``, 3, 5 and 7 in the north
row mirrored (MX), with every pin edge facing the spine. The sizes that the plan sets are:

================  ========  ==========================================================
item              plan      rule in the script
================  ========  ==========================================================
west strip        10 um     first column at the next column-grid step at or above 10 um
channel           10 um     column pitch rounded down to the column grid, so at most 10 um
spine             40 um     two partition heights plus 40 um, rounded up to a row (0.27 um)
east cap          25 um     last column plus 25 um, rounded up to a site (0.054 um)
================  ========  ==========================================================

The column grid is the least common multiple of the site width and the pitches of the partition's pin layers
(0.432 um for M5 pins), so the pins of both rows land on the top's M5 tracks. ``place_macro`` kept every requested
location, and the partitions are FIRM through placement.

=====================  ====================  ====================  ====================
figure                 stand-in 85 x 125     preliminary 67.932    preliminary 68.040
=====================  ====================  ====================  ====================
die (um)               404.244 x 290.250     336.582 x 242.190     336.690 x 242.190
channel (um)           9.608                 9.828                 9.720
spine (um)             40.250                40.230                40.230
first column x (um)    10.368                10.368                10.368
north row y (um)       165.250               141.210               141.210
=====================  ====================  ====================  ====================

The preliminary abstract was 100.98 um tall in both versions and changed width once. From the floorplan log of the
latest run::

    Floorplan: partition 68.040 x 100.980 um, channel 9.720 um, spine 40.230 um, die 336.690 x 242.190 um
    Partition pins: all vertical pins on the top's tracks

The last line comes from a check in ``flow/goby_olu/partitions.tcl`` that every vertical signal pin of every
partition, in both rows, has its centre on one of the top's tracks. With the placement forced to a column grid of
the site width alone (``place_macro -exact``), it stopped the floorplan with 2,136 pins off track. Without
``-exact``, ``place_macro`` moved such a column to the next M5 track (10.044 to 10.080 um), which is off the site
grid, so the script hands it locations that are already on both grids.

The stand-in abstract (85 x 125 um, pins on M5 along its north edge, supply straps on M6) was made at run time
outside the repository, before the partition's flow had published an abstract. It reproduced the plan's die of
about 405 x 290 um. The preliminary abstract comes from the partition's floorplan before its RTL was final, so the
die will move again when the partition's outline does. The die is then about 30% smaller in area than planned, because the
partition synthesized to fewer cells than its estimate. The final partition kept the 68.040 x 100.980 um outline, so
the die stayed at 336.690 x 242.190 um through sign-off.

The tap rule passed in sign-off's early run on the placed top (see the record of the first placement). The project's
floorplan check covers the partition only, so the top's pin sides and routing layers are held by this flow alone for
now.

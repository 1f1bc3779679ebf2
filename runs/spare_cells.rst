Spare cells of release 1.3
==========================

Release 1.3 is a new layout of both levels with release 1.2's function, RTL, pins, outlines and macro places,
and with islands of spare cells for fixes in metal only. Each island holds the 14 cells of the specification's
spare group, fixed in the rows after the chains are stitched and before global placement. The islands are placed
by a cover rule from the floorplan's regions, and the placement stage stops when a point of a row lies more than
25 um from every island's centre.

Runs named here:

- release 1.2: the layouts of tag ``v1.2``, rebuilt from commit ``f397d77`` (documents only after ``e84dcdf``)
  with a sign-off run of the slack and power of each level (``--only slack,power``);
- dev runs: the flow of the spare islands at each level, through placement, then to the final database with
  whole sign-off runs of both levels;
- release run 7: one ``make signoff`` and one ``make handoff`` from a clean checkout of ``dd482f5``, with an
  empty build folder and the specification's locked files beside it. Sign-off passed at both levels, and the
  hand-off stopped at the check of the top's timing views (``runs/goby_olu/views.rst``);
- release run 8: the same from a clean checkout of ``e5f0fad`` (tag ``v1.3``), which corrects that check.

Island plan
-----------

The first plan followed the change plan's figures, and the cover check at placement caught both misses:

===========================================  =======  ==============  ==================================
dev run (placement)                          islands  farthest point  where
===========================================  =======  ==============  ==================================
partition, grid up to the lowest halo        11       28.27 um        (1.08, 64.12), under the tag macros
partition, grid up to the tag macros' halos  11       24.00 um        (36.67, 99.77), a channel's corner
top, two islands per channel half            55       27.37 um        (16.00, 121.36), spine middle
top, three per channel half, strip at 1/6    60       24.81 um        (0.00, 100.31), west strip
top, strip at the channels' depths           60       23.03 um        (0.00, 101.92), west strip
===========================================  =======  ==============  ==================================

- In the partition the held buffer's halo stands 8.4 um lower than the tag macros', and a grid that stopped at
  the lower one left the rows under the tags out of reach. The grid now spans the core's foot to the tags'
  halos.
- At the top two islands cover at most 2 x 44.4 um of a channel's 99 um (a channel row is 5.6 um wide, so a
  cell may lie 2.8 um to the side). The spine's islands had to stand above every channel to reach its mouth,
  which forced both spine rows into line and left the middle of the spine out of reach. With three islands in
  each channel half the channels cover themselves, and the spine keeps two rows staggered by half a step.

The release's plan has 11 islands in the partition and 60 at the top (18 in the channels, 25 in the spine, 6 in
the west strip and 11 in the east cap). Trunk buffers and taps at the top, and the SRAM clock buffers in the
partition, are checked against the islands when they are placed, and none lay within 0.5 um of one.

Count and reach
---------------

``make checks-spares`` on the final DEF and netlist of release run 8:

====================  =========  ========  ==============================================
level                 islands    spares    farthest standard cell
====================  =========  ========  ==============================================
``olu_bank``          11         154       23.76 um, ``output189`` at (46.49, 99.63), ``ch1``
``goby_olu``          60         840       23.60 um, ``output1367`` at (336.31, 178.20), ``ec8``
====================  =========  ========  ==============================================

Every island holds its 14 cells, fixed, with every input on its own tie-low net and every output open. The
check failed as it should on each bad input of ``make checks-spares-broken``: a spare taken out of the DEF, an
extra spare, every spare moved to the core's corner (reach 143.4 um), and a DEF cut short (exit 2). ``make
checks-spare-flop-removed`` took one spare flop out of each level's netlist, and the chain tracer at both levels
and the cell count refused it (``island ch0 holds 0 spare registers, one expected``).

Sign-off before and after
-------------------------

Slack in picoseconds from the sign-off runs, worst over each mode's checks, 5% OCV. Release 1.2's figures come
from its rebuilt layouts, and equal its release run's.

=======================  ===========  ===========  ===========  ===========
partition ``olu_bank``   setup 1.2    setup 1.3    hold 1.2     hold 1.3
=======================  ===========  ===========  ===========  ===========
func SS                  +55.4        +67.1        +38.5        +38.6
func FF                  +199.3       +209.8       +12.9        +12.2
shift SS                 +49.0        +55.0        +38.5        +35.7
shift FF                 +177.9       +181.2       +12.9        +12.2
capture SS               +2,899.8     +2,927.3     +38.5        +38.6
capture FF               +3,043.7     +3,054.2     +12.9        +12.2
=======================  ===========  ===========  ===========  ===========

=======================  ===========  ===========  ===========  ===========
top ``goby_olu``         setup 1.2    setup 1.3    hold 1.2     hold 1.3
=======================  ===========  ===========  ===========  ===========
func SS                  +94.5        +133.8       +46.5        +37.9
func FF                  +287.9       +285.0       +9.7         +10.2
shift SS                 +84.7        +117.3       +43.5        +37.9
shift FF                 +231.9       +260.0       +9.7         +10.2
capture SS               +6,996.2     +7,063.6     +43.5        +37.9
capture FF               +7,363.5     +7,388.5     +9.7         +10.2
=======================  ===========  ===========  ===========  ===========

================================  ===============  ===============  ==============
goal                              release 1.2      release 1.3      bound
================================  ===============  ===============  ==============
partition setup                   +49.0 ps         +55.0 ps         >= +45 ps
partition hold, FF                +12.9 ps         +12.2 ps         >= +10 ps
partition cell area               2,454.8 um2      2,481.9 um2      <= 2,510 um2
top setup                         +84.7 ps         +117.3 ps        >= +50 ps
top hold, FF                      +9.7 ps          +10.2 ps         >= +5 ps
top cell area                     5,911.3 um2      6,080.3 um2      <= 6,900 um2
functional peak power             207.33 mW        207.13 mW        <= 208.42 mW
partition power                   24.52 mW         24.50 mW
hold buffers, top                 3,809            3,816            <= 5,000
================================  ===============  ===============  ==============

What the spares cost
--------------------

- Area: 17.5 um2 of spares in the partition (0.7% of its cells) and 95.3 um2 at the top (1.6%). The partition's
  cells grew by 27.1 um2 in all, the other 9.6 um2 being repair buffers and inverters of the new placement. The
  top's grew by 169.0 um2, of which 95.3 um2 are spares.
- Leakage: by the kit's typical Liberty, averaged over input states, an island leaks about 0.83 nW, so the
  block's 148 islands (60 at the top, 11 in each of eight partitions) add about 0.12 uW. The spares switch
  nothing, and the spare flop's clock is tied. The sign-off power runs read larger changes, which come from the
  repairs of the new placements: the partition's leakage rose from 0.419 to 0.424 mW as its SLVT share rose
  from 9.5% to 13.3% of its cells, and the top's fell from 0.099 to 0.083 mW as its share fell from 12.2% to
  7.0%. The functional peak fell from 207.33 to 207.13 mW.
- Timing: the islands take rows that the logic used before. Setup and hold stay within the goals at both levels,
  with the partition's FF hold 0.7 ps lower and the top's 0.5 ps higher.

The abstracts of both levels compare equal to release 1.2's (``make bank-lef-compare`` and ``make
top-lef-compare`` against the rebuilt layouts of release 1.2): outline, every pin, pin order and pin shapes.

Rebuilding
----------

A next release makes its metal-only fix on release 1.3's databases as ``make`` rebuilds them. The partition's
and the top's final DEFs of release runs 7 and 8 are byte for byte those of the dev runs, built in other folders
and at other times, and the partition's GDS holds the same layout (its header dates differ).

What failed and what was not checked
------------------------------------

- Release run 7's hand-off stopped at the check of the top's timing views, on the insertion delay at SS (23 and
  24 ps against a 20 ps bound). The views were right and the check compared them with a derated flat figure;
  ``runs/goby_olu/views.rst`` gives the cause and the fix, after which release run 8 passed.

- No fix was made with the spares, so the reach's delay (about 47 ps for 50 um of wire at SS, in the
  specification) is a calculation, not a routed measurement.
- The cover rule counts a cell's centre against an island's centre. A fix may take cells from the far end of a
  split island in a channel, about 3 um further.
- Crosstalk and noise are not analysed by sign-off or by the project (see the README's open list).

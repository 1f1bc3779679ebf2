Routing, fill and GDS of the top
================================

``make top-final`` takes the clock tree stage's database through global routing with its repairs
(``make top-grt``), detailed routing and filler cells (``make top-route``) and the final report and GDS merge. The
final DEF, GDS and netlist are copied to ``build/goby_olu/final/``, where the sign-off configuration reads them.
Signals route on M2 to M7 (M1 only for pin access) and M7 may cross the partitions. M8 and M9 carry the power mesh
alone. The GDS is merged with the partition's GDS from ``build/olu_bank/final/olu_bank.gds``, and the SRAM cells
inside it have no layout (``GDS_ALLOW_EMPTY``).

Results
-------

The figures are from the latest run (``build/goby_olu/snapshots/final10``), on the partition's hand-off views and
GDS of 05:42.

=============================================  ================================================
figure                                         value
=============================================  ================================================
global route, first pass                       total overflow 3 (2 on M2), 17.6% of the resources
global route, after the repairs                9 gcell edges 1 track over the adjusted
                                               capacity, all with free tracks
detailed route violations                      0
wire length                                    450,548 um, 456,504 vias
trunk wire on M6 and M7                        1,192 of 1,204 um
hold buffers after the tree                    5,703 (4,644 endpoints)
hold buffers after global routing              4,442 (613 endpoints)
repair buffers after global routing            8,384 on 7,844 nets
=============================================  ================================================

The tightest area after global routing is in the spine at x = 154 um, next to the north row (97% of what detailed
routing can fill, in the global router's report), and no part of the die is above 100%.

Partition edges
---------------

The first detailed route left 14 violations, all within 0.1 um of a partition's edge: five ``Lef58SpacingEndOfLine``
and five metal spacing on M6, four metal spacing on M4. Ten of them were port pins that the pin placer had put at a
channel's very edge, next to the partition's obstruction (``s_axi_rdata[31]`` at x = 88.107 um, against
``u_bank2`` at 88.128 um). The pin regions over the channels now keep 1 um clear of the partitions'
edges (``flow/goby_olu/pins.tcl``), and the next route had none.

============================  ===========  ===========
run                           before       after
============================  ===========  ===========
detailed route violations     14           0
============================  ===========  ===========

Buffers
-------

Global routing's ``repair_design`` adds some 8,400 buffers, mostly on nets into the partitions and on the nets that
M7 carries over them (8,412 nets into or over blocks, by the repair's own count). The hold repair adds about 10,100
buffers over the two stages. Most of them sit on scan links and short register-to-register paths whose two clocks
branch apart at the padding, so pessimism removal gives them little back. The synthesized netlist (26,157 cells) is
what the limit of 32,000 cells counts; the final database holds 26,932 repair buffers on top of it.

Not done
--------

- No metal fill: the platform gives no fill rules for this kit, and filler cells fill every row.
- ``drc`` and ``lvs`` of the merged GDS were not run; they belong to the whole sign-off run.
- The partition's views and GDS were rewritten by its flow several times in this session. A change of the
  partition's LEF moves the die, so the top must be run again on the partition's final hand-off.

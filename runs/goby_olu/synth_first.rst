First synthesis of the top
==========================

The top was synthesized at the slow corner with ``make top-synth``, from the RTL as it stood when the top was first
lint-clean, with the eight ``olu_bank`` partitions as black boxes and the flow constraints
(``constraints/goby_olu/flow.sdc``). Paths into and out of the partitions were timed against a budget view of the
partition's abstract (``flow/goby_olu/bank_budget.py``), which gives every partition pin 388.8 ps of setup or
clock-to-output, the partition's 35% of the 1,111 ps period.

Three runs are recorded. The first is on the RTL of the first lint-clean top with a stand-in abstract of the planned
85 x 125 um, the second on later RTL with the partition's preliminary abstract, and the third on the RTL as it stood
half an hour after the first.

============================  ==========  ==========  ==========
figure                        first run   second run  third run
============================  ==========  ==========  ==========
standard cells                27,339      26,785      25,940
flops                         9,738       9,804       9,568
clock gates (ICGx1)           81          81          81
cell area (um2)               4,246.06    4,215.27    4,116.42
SLVT cells                    888         651         557
SLVT share of cells           3.25%       2.43%       2.15%
LVT cells                     0           0           0
worst slack, ideal (ps)       -116.0      -114.5      -78.1
total negative slack (ps)     -189,362    -6,533      -49,653
============================  ==========  ==========  ==========

The third run's report (``build/goby_olu/synth/goby_olu.cells.rpt``)::

    cells           25940
    flops           9568
    clock_gates     81
    cell_area_um2   4116.42
    slvt_share      0.0215

The top has about 1.6 times the specification's estimate of 16,000 cells of its own, below the limit's ceiling of
32,000. Most of the excess is registers: the 2,048-bit assembly buffer and launch register in the repacker, the
gather's per-bank queues and the crossbar's spine stages hold most of the flops, which synthesis names by unit
(4,182 in ``u_repacker``, 2,152 in ``u_gather`` and 1,202 in ``u_xbar`` in the third run). The estimate is corrected, and the
design is neither padded nor cut.

The slack figures are synthesis's own, with ideal clocks and wires by fan-out before any repair. Its layout estimate
met the clock with 2 ps to spare in the second run and 5 ps in the third. The first run's latest path ended at
``rel_ready``, which the RTL then took from a register. Placement timing is in the record of the first placement.

Not covered here: scan insertion at the top (the top's own chains, 32 in the plan of the time and 41 since, were
not yet stitched), the fast corner, and the equivalence check of this netlist.

=======================
Integration notes
=======================

Goby-OLU is a hard block of about 405 x 290 um with eight hardened
``olu_bank`` partitions inside it, and the chip places it as one macro.
The GPU carries six instances, one behind each raster engine. Ports, registers and reset rules are in the interface
specification, and the architecture in the specification.

Clocks
======

- ``clk`` (900 MHz) enters at the southwest corner from the GPU spine.
  The block's tree is padded so that every sink sits at about 500 ps
  insertion delay at SS, within the specification's limit of 595 ps.
- ``axi_clk_out`` is the AXI clock, ``clk`` divided by two inside the
  block and forwarded at the south edge. The AXI4-Lite master must run on
  it, and the control port's 1,100 ps budgets refer to the clock at that
  pin. It stops while the core is in reset.
- ``scan_clk0`` to ``scan_clk3`` (100 MHz) enter at the southwest corner
  beside ``clk``. They are exclusive with ``clk``. In the scan modes ``axi_clk_out`` carries ``scan_clk0``.

The chip's constraints take the block's SDC for each mode (``func``,
``shift``, ``capture``) and must define ``axi_clk_out`` as a generated
clock of ``clk`` at that pin, as the block's own SDC does.

Resets
======

- ``rst_n`` is synchronous to ``clk`` and must stay low for at least 160
  ``clk`` cycles.
- ``s_axi_aresetn`` is synchronous to ``axi_clk_out`` and must be sampled
  low on at least 4 of its rising edges with ``rst_n`` high. At power-up
  both are asserted, and ``s_axi_aresetn`` is released at least 4 AXI
  edges after ``rst_n``.
- Before ``rst_n`` is released the system must finish or kill every warp
  the block launched and discard its pending releases. A release from
  before a core reset must never reach the block after it.
- After a core reset the seed is 0, and ``CTRL`` keeps the value it had
  (intake stays enabled if it was). Software that wants a new seed clears
  ``INTAKE_EN``, waits for ``STATUS.QUIESCENT`` and writes ``SEED``.

Scan
====

The block has 169 scan chains (``scan_in[168:0]``, ``scan_out[168:0]``),
16 per partition and 32 for the top, none longer than 250 flops and
balanced within 10%. These counts are planned and are confirmed at the
first scan insertion. Shift uses four stagger groups with rising edges at
0, 1.25, 2.5 and 3.75 ns of a 10 ns period.

=====  ===============================  ===================================
group  logic                            chains
=====  ===============================  ===================================
0      top, ``u_bank0``, ``u_bank1``    128 to 168, 0 to 31
1      ``u_bank2``, ``u_bank3``         32 to 63
2      ``u_bank4``, ``u_bank5``         64 to 95
3      ``u_bank6``, ``u_bank7``         96 to 127
=====  ===============================  ===================================

``scan_mode`` is 1 in shift and capture. ``scan_en`` is 1 while shifting
and may change only while all four scan clocks are low, after the falling
edge of ``scan_clk3`` and before the next rising edge of ``scan_clk0``. In
capture every group is clocked by ``scan_clk0``, so the tester pulses only
that clock. No chain crosses groups, so there are no lockup latches.

Hand-off
========

The hand-off holds, for the top and for the partition:

- GDS, LEF and Liberty views,
- the netlist and SPEF,
- SDC for each mode (``func``, ``shift``, ``capture``),
- the scan chain definitions and the stagger-group definitions,
- static IR results for the functional peak and shift workloads.

The IR limit is 3% per rail at 1.25 times each workload's power, split as
2.0% for the top and 0.4% for the partition. The block's power grid is M8
and M9 under bumps on a 50 um checkerboard, and the chip's bumps must land
on it.

What is estimated
=================

The SRAM views (``fakeregfile_128x64`` and ``fakeram_256x64``) are
typical only. Timing through the SRAMs carries a 10% derate instead of
corner data, and SRAM power is taken as 3 mW per macro accessed each cycle
and 0.2 mW idle. Every figure that rests on these views, SRAM path timing,
SRAM power and the IR results, is an estimate. The cell counts (16,000
top, 24,000 per partition, about 208,000 in all) are estimates until the
first synthesis.

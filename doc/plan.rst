=========================
Goby-OLU specification
=========================

The design
==========

Goby-OLU keeps fragments of the same pixel in raster order and packs the
fragments that are free to run into 32-lane warps. A GPU carries six of
them, one behind each raster engine. A pixel is busy from the launch of one
of its fragments until the shader arrays send that fragment's release. A
later fragment of a busy pixel waits on a per-pixel chain and is woken by
the release of the fragment ahead of it, so the fragments of one pixel run
one at a time and in arrival order. Fragments of different pixels are free
to run in any order.

The unit takes four 64-bit fragments per cycle from the rasterizer and two
40-bit releases per cycle from the shader arrays, and launches one warp of
up to 32 fragments at a time. It runs at 900 MHz in ASAP7, with an
AXI4-Lite control port at 450 MHz. The ports and registers are specified in
the interface specification. This document covers the architecture, the
physical plan and the verification plan.

We harden two levels. The names below are used by the sign-off limits and
stay as written.

============  =============  ==========================  =======================
level         module         instances                   cell estimate
============  =============  ==========================  =======================
top           ``goby_olu``   1                           16,000 of its own
partition     ``olu_bank``   8 (``u_bank0`` to           24,000 each
                             ``u_bank7``)
============  =============  ==========================  =======================

The block was planned at about 208,000 cells and holds 24 SRAMs (three per
bank). The cell counts in the table are the first estimates. Synthesis in
the passing sign-off runs of the run table gave 10,541 cells per partition
and 26,128 of the top's own, 110,456 in all.

Release 1.4 is revision 3 of the top, a metal-only fix that changes two
registers of the AXI slave with spare cells (section Revision 3). Release
1.5 adds a 1 GHz speed grade of both levels with release 1.4's function
(section Release 1.5: a 1 GHz speed grade).

Data flow
=========

Data moves from west to east along a spine that runs between two rows of
four banks.

#. Fragments enter at the west end. The intake checks each lane, hashes
   the pixel address to a bank and a set, and hands the lanes to the
   crossbar.
#. The crossbar carries the 256 lane bits east along the spine, with a
   register stage at each bank column, and each bank picks one lane per
   cycle by round robin.
#. A bank looks the pixel up in its tag array. A fragment whose pixel is
   free launches at once on the bank's wake port. A fragment whose pixel is
   busy is stored in the held buffer at the tail of the pixel's chain.
#. Releases enter over the north edge at the spine centre. The router
   hashes them and sends each to its bank. A release frees the pixel, or
   hands it to the next fragment on its chain, which then leaves on the
   wake port.
#. The gather collects wake outputs from the eight banks, and the
   repacker in the east cap merges up to ``MERGE_WIDTH`` of them per cycle
   into a 32-lane warp, which leaves on the launch port at the east edge.

Formats and the hash
====================

=============  =====  =====================================================
item           bits   layout (MSB first)
=============  =====  =====================================================
pixel key      24     ``{y[11:0], x[11:0]}``
fragment       64     ``{payload[39:0], key[23:0]}``
release        40     ``{source[15:0], key[23:0]}``
tag            14     ``t[13:0] = {y[11:5], x[11:5]}``
index          10     see below, bank ``index[2:0]``, set ``index[9:3]``
way entry      32     ``{tag[13:0], busy, chained, head[7:0], tail[7:0]}``
=============  =====  =====================================================

The payload is opaque to the unit. The release source names the shader
array, warp slot and lane, and is used only for error capture.

The index is::

  index[9:0] = {y[4:1], x[4:2], y[0], x[1], x[0]}
             ^ t[9:0] ^ {6'b0, t[13:10]} ^ seed[9:0]

The low five bits of x and y map one to one onto the index, so an aligned
32 x 32 patch fills every (bank, set) pair exactly once, and a misaligned
patch puts at most four of its pixels in one set. The high bits are folded
in as the tag, so the key can be rebuilt from tag, index and seed. The seed
is the ``SEED`` register.

Fragment lane i carries only pixels whose quad position ``{y[0], x[0]}``
equals i. Bank bits 0 and 2 then differ across the four pixels of a quad,
so a quad never collides on a bank. A pixel always arrives on the same
lane, which means order only has to be kept within a lane. A fragment on
the wrong lane is counted and captured as an error, and is then processed
normally on the lane it came in on.

A tag macro row of 64 bits holds two ways. Way 2m sits in bits [31:0] and
way 2m+1 in bits [63:32] of macro m. ``chained`` is 1 when the chain is not
empty, and ``head`` and ``tail`` are held-buffer entry numbers.

Top units
=========

====================  ====================  =================================================
unit                  place                 function
====================  ====================  =================================================
``olu_clock_reset``   west strip            clock entry, four group clock muxes, AXI clock
                                            divider with a clock mux of its own, AXI clock
                                            scan mux, AXI port enable, reset pipeline
``olu_intake``        west end of spine     four lane skid buffers, lane check, hash, bank
                                            decode
``olu_xbar``          along the spine       lookup credit counters, per bank round-robin pick
                                            among the lanes that target it, register stage at
                                            each column
``olu_router``        spine centre          two releases per cycle, hash, one release per
                                            bank per cycle
``olu_gather``        along the spine       4-entry queue per bank, picks up to
                                            ``MERGE_WIDTH`` per cycle, round robin over banks
``olu_repacker``      east cap              ``MERGE_WIDTH`` lanes per cycle into a 32-lane
                                            assembly buffer, launch register, flush timer,
                                            move on a stopped bank
``olu_csr``           south side of spine   AXI4-Lite slave, control, seed, status, error
                                            capture, counters
====================  ====================  =================================================

The crossbar keeps a credit counter per bank (7 after reset) and sends a
lookup to a bank only with a credit. A bank returns a credit each time a
slot of its 7-entry lookup input queue frees. The gather gives each bank 4
wake credits in the same way. The router needs no credits because a bank
always accepts a release.

A bank gets a lookup every second cycle on average, but in every cycle
wherever consecutive quads map to the same four banks. A raster walk does
that at each boundary from an odd tile column to the next, where x[1] and
x[6] both change and bank bit 1 (x[1] ^ x[6] ^ y[9] ^ seed[1]) keeps its
value. The lookup credits are therefore sized for a lookup in every
cycle. The loop from sending a lookup to counting its returned credit is
max(k, 1) + 3 cycles in column k (the pick and spine stages, the lookup
register, the queue slot and the credit register), 6 cycles in column 3.
A bank there needs 6 credits to take a lookup in every cycle, and each
release that enters T0 ahead of the lookups lengthens the loop by a cycle.
Seven credits let column 3 take a run of lookups on consecutive cycles
with one release entering during the run, and each further release costs
the lanes a cycle. An eighth would hold 71 more flops per bank, 4,033 in
all, and push its 16 scan chains over 250 flops (section Scan). No number
of credits lets a bank take a lookup in every cycle for long while releases
also enter it, because a bank takes one operation per cycle, so the
throughput rule holds for workloads such as the window's, whose runs of
consecutive lookups to a bank are short. In the throughput window a bank
wakes a fragment every second cycle on average. Its 4 wake credits cover a
loop of up to 8 cycles at that rate, and a miss that finds no wake credit
goes through the held buffer (section Ready list and wake port), which
costs it latency and not intake.

A partial warp waits for more lanes only while more can come. A bank that
cannot take the oldest lookup of its input queue, because no held entry is
free or its retry queue is full, raises ``stat_full``. That lookup and
every lane behind it may be waiting for the releases of fragments that sit
in the partial warp, which are launched only when it moves. The repacker
therefore moves a partial warp while any bank's ``stat_full`` is high,
whatever ``FLUSH_EN`` says, three cycles after the bank raised it (the
partition's port register, the top's register of each bank's pin and one
of their OR). With ``FLUSH_EN`` = 0 and no such bank a partial warp still
waits until it fills.

When two releases meet on one bank, port 0's release goes first unless
port 1's lost a conflict in the cycle before. The loser of a conflict
waits one cycle in the router and then goes ahead of the next cycle's
releases to its bank. While it waits, the next release of its port waits
one cycle behind it in the port register, whatever its bank, and without
that priority. A release therefore waits at most two cycles, and each
cycle adds one to its latency and to the time at which its drop reaches
the counters and the capture. ``rel_ready[j]`` is 0 for the cycle after
an edge at which port j takes a release while the release ahead of it on
port j loses its bank.

The hash seed may only change while the unit is quiescent. A write at any
other time answers SLVERR and changes nothing, because a new seed would
send a busy pixel's later fragments to another bank and set. Quiescent
means ``INTAKE_EN`` is 0, and the intake, crossbar, router, every bank,
the gather and the repacker have been empty for at least 16 consecutive
core cycles. A bank counts as empty only with no busy pixel, so every
launched fragment must have been released. A fragment crossing into a
bank can be invisible to every emptiness flag for a few cycles, while it
sits in the partition port registers and before the registered
``stat_idle`` falls. The 16 cycles cover that gap with a wide margin.

Partition units
===============

Bank operations
---------------

A bank takes one operation per cycle into its tag pipeline. The order of
priority is:

#. a release (always accepted, it has no flow control),
#. the retry queue's candidate,
#. a new lookup from the input queue.

================================  =========================================================
operation and state                outcome
================================  =========================================================
lookup, pixel not present          takes a free way (busy 1, chain empty), the fragment
(miss)                             goes straight to the wake port; with no wake credit, or
                                   with a held-buffer read in flight, it is written to the
                                   held buffer and put on the ready list
lookup, pixel busy (hit)           fragment written to the held buffer at the chain tail
lookup, no hit, four busy ways     fragment goes to the retry queue
release, pixel busy, chain empty   way freed (busy 0)
release, pixel busy, chain         chain head moves to the ready list, the pixel stays
not empty                          busy and is now owned by that fragment
release, pixel not busy            dropped, counted and captured as an error
================================  =========================================================

A way whose busy bit is 0 is free, whatever its tag. A miss takes the
lowest-numbered free way.

Tag pipeline
------------

The tag array is two ``olu_tag_ram`` instances, each a wrapper of
``fakeregfile_128x64`` with two ways per row.

- T0 presents the set to the read ports of both tag macros.
- T1 holds the read data, the four way compares and the hit select in one
  cycle. This is the tightest path in the bank.
- T2 writes the updated set through the write ports.

A read on the edge that writes the same row returns the old row. The set
bypass is therefore two deep. T1 takes the set from T2's update when T2
holds the same set, and otherwise from the update written at the last edge
when that was the same set, and otherwise from the macro. Without the
second level, a miss in T2 and a lookup of the same pixel reading on the
same edge would both take a way.

Chains and the link bypass
--------------------------

The held buffer (``olu_held_ram``, a wrapper of ``fakeram_256x64``, single
port) stores whole fragments. The next pointers of the chains live in a
256 x 8 link table in flops, because the RAM has no write mask. A free list
hands out held entries.

A pop of the entry that T2 is appending after must see the new link, so
the link table has a bypass from T2. Without it, a release in T1 of a pixel
whose one-entry chain is being appended in T2 would read the old link, and
the appended fragment would never be woken.

Admission and held-buffer reservation
-------------------------------------

A lookup enters T0 only with a held-buffer entry reserved for it, and an
unused reservation returns to the free list at T2. A full held buffer
therefore holds lookups back in the input queue, and through the credits
in the crossbar, while releases keep entering the bank and freeing
entries. A lookup never stalls the pipeline waiting for an entry, which
would block the releases that free entries.

Ready list and wake port
------------------------

The ready list holds fragments in the held buffer that are free to launch
and wait for the wake port. It reuses the link table and leaves in the
order the fragments joined. A release that wakes a fragment only moves the
chain head to the ready list (a link-table operation), so a release never
waits for the wake port. The ready list head is read from the held buffer
through its single port, and writes (appends) take the port first.

A bank sends on the wake port only with a wake credit. Order on the wake
port across pixels is free. Within one pixel it is arrival order on its
lane.

Retry queue
-----------

The retry queue holds 8 fragments that could not enter their set. An
entry keeps its place until its retry succeeds.

- A lookup whose set has four busy ways and no hit goes to the queue.
- Only the oldest queued entry of a set may be retried. An entry that has
  failed is retried only after a release has cleared a busy way in its set
  since it last failed. An entry that joined without being tried may be
  retried as soon as it is the oldest of its set.
- The next entry of that set may enter T0 only after that retry has
  succeeded, that is, after it has left the queue at T2.
- Among the sets with a retry candidate the oldest candidate goes first.
  With no candidate the cycle goes to a new lookup.
- A new lookup joins the queue behind the others when its key matches a
  queued entry or a queue-bound lookup in T0 to T2, or when its set has
  queued entries.
- A new lookup enters T0 only while the queued entries and the lookups in
  T0 to T2 together stay within the queue's 8 entries, because each of
  them may still go to the queue. When the queue is full, new lookups wait
  in the input queue and the bank's credits stop.
- The queue-join check is made in T1, against the queue and the lookup in
  T2.
- Each set has a retry-allowed flag. A release that clears a busy way in
  the set sets it at T2. A failed retry clears it, and so does a lookup
  that finds the set full and becomes the head of an empty queue.
- A miss at T2 takes the wake register ahead of the ready list.

The ordering models settled the admission count: counting only the queued
entries lets two lookups of a released set be admitted while the queue
holds one entry, and both can then be queue-bound, so the queue
overflows. The models also showed the two-deep set bypass and the link
bypass to be needed, each by a counterexample when removed.

The first two rules keep a queued fragment from overtaking an earlier one
of the same pixel. If two entries of one set could be retried together, a
later entry of pixel P could take a freed way while the earlier entry of P
was still in flight, and launch first. The key match keeps a new fragment
from overtaking a queued one. The set rule stops new lookups from taking
every freed way and starving the queue.

Errors
------

A release for a pixel that is not busy is dropped. The bank pulses
``stat_drop`` with the release, and the top counts it and captures its key
and source. A fragment on the wrong lane is counted and captured by the
intake. Capture holds the first error until software clears it.

Software clears ``STATUS.ERROR`` in two ways. The write-1-to-clear of
``ERROR`` re-arms capture in its own cycle, so an error in that cycle is
captured. ``CTRL.CLEAR`` clears the counters and ``ERROR`` together, so one
write starts a clean profiling pass. The counters and the capture drop the
events of the clear's own cycle, so an error in that cycle is neither
counted nor captured, and capture is armed from the next cycle. The fields
keep their values until the next capture. The interface specification
gives the handshakes that fall on each side, under Clearing the counters.

SRAM models
-----------

The kit's simulation models of both SRAMs OR new data into old, and the
two-port model has single-port pins. Each wrapper's macro therefore has
its own behavioural model with exactly the LEF's pins, and the testbench
runs on RTL and netlists with these models.

Throughput
==========

Releases bound the long-run rate
--------------------------------

Every launched fragment is released exactly once, and at most two releases
enter per cycle. The long-run rate of ordered fragments is therefore two
per cycle, a warp every 16 cycles. Four fragments per cycle, and a warp
every 32 / ``MERGE_WIDTH`` = 8 cycles, are sustained only while the tables
have room for the growing number of busy pixels.

Sustained window
----------------

During the window, four fragments enter per cycle and at most two
releases leave. Busy ways plus held fragments grow by at most 4 per cycle
before releases return and by 2 per cycle after.

================================  ======================================
item                              figure
================================  ======================================
busy ways, whole unit             8 x 128 x 4 = 4,096
held entries, whole unit          8 x 256 = 2,048
warm-up                           64 cycles, growth at most 4 x 64 = 256
window                            1,024 cycles, growth at most 2 x 1,024
held entries, if all growth held  2,048 / 2 = 1,024 cycles
busy ways at the end              at most 256 + 2,048 = 2,304 (56%)
================================  ======================================

The held buffer is the smaller table. Even if every net fragment were
held, it would last 1,024 cycles at two per cycle, so we state a window of
1,024 cycles after a 64-cycle warm-up from an empty table. The ways have
more room. With the window's workload (below) the busy pixels at the end
span at most about 2.3 aligned 32 x 32 tiles, so no set holds more than 3
busy pixels and no lookup goes to a retry queue.

A fragment that waits for its pixel can launch only after a release. Take
a fraction h of the intake that finds its pixel busy. Held fragments then
arrive at 4h per cycle, while releases leave in launch order at two per
cycle and only a fraction h of them has a fragment waiting, so wakes run
at 2h per cycle. Launches fall to 4 (1 - h/2) per cycle. The window's
workload therefore keeps every pixel free when its fragment arrives, and
same-pixel overlap is run after the window in the same run.

Workload of the window
----------------------

- The rasterizer model sends whole quads, four fragments per cycle, with
  ``frag_valid`` high on every lane in every cycle.
- Quads walk aligned 32 x 32 tiles in raster order, and the tiles follow
  each other in raster order across the screen, so the four lanes of a
  cycle target four different banks and no pixel repeats in the window.
- The shader model takes every warp at once (``launch_ready`` high) and
  presents the release of each launched fragment 32 cycles after its
  launch handshake, in launch order, two per cycle on the two ports. A
  release that cannot be presented yet waits in the model's queue.
- The 64-cycle warm-up starts at the first fragment handshake, and the
  window is the 1,024 cycles after it.

The run prints ``FIGURE intake_per_cycle`` (fragment handshakes in the
window divided by 1,024), ``FIGURE warp_interval_cycles`` (1,024 divided
by the warps launched in the window) and ``FIGURE merge_width``. The goals
are at least 4.0 fragments per cycle and an interval times width of at
most 32.

After the window the same run sends overdraw, in which every pixel of a
tile is hit again while busy, with same-pixel fragments from one to four
cycles apart. It checks order and launches like the window does. This part
gives the functional peak activity for power. Its rates are printed as
information, not as goals.

Merge width
-----------

``MERGE_WIDTH`` is fixed at 4. The warp interval is 32 / ``MERGE_WIDTH``
cycles and the goal is interval times width at most 32. A width below 4
cannot carry four fragments per cycle to the launch port. A width of 5 or
6 merges more lanes per cycle than the intake supplies, since the intake
carries at most 4 per cycle. The measured interval then stays at 8 cycles
or more, and 8 x 5 = 40 and 8 x 6 = 48 miss the goal. The width is
therefore not used to reach the size estimate. If the first synthesis
lands far from 208,000 cells, the estimate is corrected, and the design is
neither padded nor cut.

Release latency
===============

From the release handshake (cycle 0) to the woken lane written into the
assembly buffer takes at most 10 cycles without contention, including two
macro reads. The case is a release whose pixel has one held fragment on
its chain, with an empty ready list and wake credit available.

=====  ========================================================
cycle  stage
=====  ========================================================
1      release port register at the north channel mouth
2      hash and bank select
3      spine register at the bank's column
4      bank input register and arbiter
5      tag read (first macro read)
6      compare, hit select, chain pop
7      held buffer read (second macro read)
8      wake register at the partition edge
9      gather register at the east cap
10     lane written into the assembly buffer
=====  ========================================================

At the ports the launch register adds one cycle, so with ``FLUSH_EN`` = 1
and ``FLUSH_TIMEOUT`` = 0 a lone woken lane is seen on ``launch_valid`` 11
cycles after the release handshake. The latency run prints
``FIGURE release_latency_cycles`` as that count minus one. A release
waits at most two cycles in the router when releases meet on a bank
(section Top units), and each cycle it waits adds one.

Floorplan
=========

Partition
---------

The partition is designed once, with every pin on its north edge. The
south row places it as drawn (R0) and the north row mirrored (MX), so
every pin edge faces the spine. Pin order along the edge is the same in
both rows.

===============================  ==========================================
item                             figure
===============================  ==========================================
cells                            24,000 x about 0.18 um2 = 4,320 um2
tag macros                       2 x 8.36 x 33.60 um = 562 um2
held macro                       16.72 x 42.00 um = 702 um2
cells and macros                 about 5,580 um2
core at 53% utilization          about 10,540 um2
aspect 1.5 to 1                  about 84 x 126 um, set to 85 x 125 um
===============================  ==========================================

The average cell area of 0.18 um2 is our estimate for a flop-heavy mix of
7.5-track cells. The first synthesis gave 10,616 cells, so the partition's
first floorplan run set the outline from the synthesized area instead: a
core of 65.88 x 98.82 um at 53% utilization, in an outline of
68.04 x 100.98 um. The long side runs across the spine, so the pin edge
faces it. The bank has 268 signal pins, on M5 along the north edge, one
every four tracks. With the seven-entry lookup queue the cells and macros
fill the same core to 54.5%, which keeps the outline, and with it the top's
outline and pins, as they are.

The three macros sit against the core edge nearest the spine with halos,
their pin edges facing the pipeline logic. Macro orientations use
mirroring only, never rotation, so they stay legal in the MX copies. We
keep the two tag macros alike with the two-coloring method of
*Efficient Solution of Systems of Orientation Constraints* (section 3,
the coloring algorithm), with a same-orientation constraint between the
tag macros and the partition's fixed R0 or MX.

Top
---

==============  ========================  ===========================================
item            size                      reason
==============  ========================  ===========================================
channel         9.72 um                   between neighbouring partitions, at most the
                                          requirements' 10 um, on the column grid
spine           40.23 um tall             horizontal tracks for about 860 long signals
east cap        25 um wide,               repacker, launch register and the 2,082
                full height               launch pins
west strip      10.37 um wide,            clock entry, clock muxes, reset pipeline
                full height
die width       336.69 um                 10.37 + 4 x 68.04 + 3 x 9.72 + 25
die height      242.19 um                 2 x 100.98 + 40.23
==============  ========================  ===========================================

The floorplan derives these sizes from the partition's outline and rounds
them to the column, row and site grids. With the first estimate of an
85 x 125 um partition the die came to about 405 x 290 um.

The spine is sized by its busiest cut. About 860 long signals cross it
(crossbar, wake buses, releases, control and scan). Its horizontal layers
are M4 at 48 nm pitch and M6 at 64 nm pitch, so 40 um give 833 + 625 =
1,458 tracks. After straps, clock trunks and pin access about 69% are
usable, about 1,000 tracks, which leaves 14% margin. At 30 um the same
count gives about 750 usable tracks, too few. The height is set at global
route, and merging wake lanes per column is the other lever.

The east edge carries 2,082 launch pins over 242 um, about 9 pins per um,
against about 36 horizontal tracks per um on M4 and M6. Scan ports and
AXI pins sit over the channels, so their wires reach the spine without
crossing a partition. Partitions route on M1 to M6 and the top on M1 to
M7. The top may route on M7 over the partitions. M8 and M9 carry power.

Every release keeps the pins of release 1.0, so the chip's floorplan does
not change with a new layout of the top. The pin placer orders the pins
within their regions by the placement, so the top's signal pins are fixed
from a table of release 1.0's rectangles before it runs.

Clocking
========

Modes
-----

=============  =================================================  ======================
mode           clocks (SDC names)                                 case analysis
=============  =================================================  ======================
``func``       ``clk`` 1.111 ns, ``axi_clk`` and ``axi_clk_out``  ``scan_mode`` 0,
               2.222 ns generated from ``clk``                    ``scan_en`` 0
``shift``      ``scan_clk0`` to ``scan_clk3``, 10 ns, rising at   ``scan_mode`` 1,
               0, 1.25, 2.5 and 3.75 ns                           ``scan_en`` timed
``capture``    ``scan_clk0`` to ``scan_clk3``, 10 ns, only        ``scan_mode`` 1,
               ``scan_clk0`` reaches flops                        ``scan_en`` 0
=============  =================================================  ======================

Scan clocks have a 50% duty cycle. Setup uncertainty is 3% of each period
and hold uncertainty 8 ps. Derates are 5% on cells and nets, and 10% on
the SRAMs, which have typical views only.

Group muxes
-----------

Stagger group k holds column k, that is ``u_bank{2k}`` in the south row
and ``u_bank{2k+1}`` in the north row. Group 0 also holds the top's own
logic. Each group has its own clock mux (``olu_clock_mux``) at the
southwest corner::

  group_clk[k] = scan_mode ? (scan_en ? scan_clk_k : scan_clk0) : clk

In ``func`` every group tree carries ``clk``. In shift each group takes
its own staggered tester clock, 1.25 ns apart, which cuts the tester's
peak supply current.

In capture (``scan_en`` low) every group takes ``scan_clk0``. With a
tester clock per group, every functional path between groups (the spine
registers into the banks and the wake outputs back) would be captured on a
different tester channel, and capture would hold only if the four
channels matched within the 8 ps hold uncertainty. One clock removes that
dependence.

``scan_en`` timing
------------------

``scan_en`` changes only while all four scan clocks are low, after group
3's falling edge at 8.75 ns and before group 0's next rising edge at
10 ns. Every group then sees the change at the same shift cycle, and the
group muxes switch between two low clocks without a glitch. The shift
constraints time ``scan_en`` against ``scan_clk3``, and it has 1.0 ns from
9.0 ns to reach every mux select, clock-gate test pin and scan flop. The
clock gates (``olu_clock_gate``) take ``scan_en`` on their SE pins.

After the 300 ps of scan-clock uncertainty, 700 ps remain. We split them
evenly between the top (from the pin to the partition pins) and the
partition (from its pin to its clock gates and flops), 350 ps each. The
partition needs the larger share than its 35% of other ports, because its
268 clock gates are clocked about 100 ps ahead of its registers, whose
mean arrival the budget counts from.

AXI clock
---------

The AXI clock is a divide-by-two flop on ``group_clk[0]`` (``clk`` in
``func``), cleared by the core reset. The divider takes that clock through
a mux of its own (``u_divider_mux``), whose two inputs are both
``group_clk[0]`` and whose select is ``scan_mode``. The mux changes no
function. It lets the layout clock the divider from an early tap in
``func`` and from a tap padded like the rest of group 0 in the scan modes.
The AXI clock mux after the divider gives the control logic ``scan_clk0``
in both scan modes::

  axi_clk = scan_mode ? scan_clk0 : divided

``axi_clk_out`` is ``axi_clk`` through a clock buffer to the port, and the
AXI master runs on it. The control port's 1,100 ps budget refers to the
clock at that pin. The divider flop and the control registers sit on
group 0 chains, so they shift and capture on ``scan_clk0`` with the rest
of group 0.

In silicon each AXI edge comes just after the core edge that raises it,
and hold is closed on the paths from the core registers to the AXI ones,
so an AXI register takes a core value from before that edge. A
simulation without delays clocks the AXI registers after the core
registers of the same edge have changed, which would take the value after
it. Every core value that the AXI side samples (the read data of core
registers, ``QUIESCENT`` for the ``SEED`` decision and the seed for a
partial ``SEED`` write) therefore comes from a core register of
``olu_csr`` that loads, at every core edge that does not raise the AXI
clock (every edge of a core reset among them), the value that its source
takes at that edge, and holds it across the edge that does. The registers
load only while a read waits for its data or a write for its response,
which is all that reads them, so they draw no clock power otherwise. Both then read the value from before the AXI edge's
core edge, and a counter read includes the handshakes up to three edges
before it. The divider gives the load its enable (``axi_edge_next``).

Clock tree
----------

The clock enters at the southwest corner. From the four group muxes a
designed trunk runs up the west strip to the spine and east along it on M6
and M7, with double-width rules and buffers placed by script. Group 0 taps
feed the top's registers along the spine and in the cap, and each column
feeds its two partition clock pins.

The farthest sinks are the east cap's corners, about 145 um up the strip,
395 um along the spine and 145 um along the cap, 685 um of clock path in
all. Every tap, the top's registers included, is padded to that delay,
about 500 ps at SS at roughly 50 ps per 100 um of repeated trunk plus the
muxes and leaf buffers. Without padding the intake and launch registers
would differ by 200 ps or more, and hold into the western partitions would
fail. Insertion delay must stay under 595 ps and core skew under 100 ps,
and skew within each shift group under 100 ps.

Group 0's padding is shared where its sinks split. At each trunk station
the padding that the station's register tap and every clock gate on its gate
tap all need stands in one chain ahead of both taps. The register tap and
each gate then get only what they need beyond it, so registers behind
different gates of one station share the tree down to the gate tap, and the
gated registers are balanced against their ungated neighbours on the gate's
own branch. Partition taps are padded on their own.

The divider is the exception. In ``func`` its clock-to-output, an inverter
and the AXI clock mux lie in front of the AXI registers, which must line up
with the core's, so its mux takes an unpadded tap there. In the scan modes
the divider is a plain scan register of group 0, and the mux's scan input
is padded until the divider meets the mean of group 0 in capture.

Hold margins
~~~~~~~~~~~~

Every hold margin is sign-off's hold goal of 5 ps plus the gap by which the
flow's timing was seen to read hold later than sign-off at FF, compared end
by end on the same layout:

=========================  ======  ==========================================
repair                     margin  gap it covers
=========================  ======  ==========================================
after the tree and after   15 ps   10 ps, exceeded at 32 to 42 of about
global routing                     10,900 ends near the margin in each mode,
                                   on global-route estimates; the ECO takes
                                   those
ECO on the routed top      14 ps   at most 9 ps on paths from registers, on
                                   extracted wires
ECO, paths from inputs     24 ps   at most 19 ps on paths from input ports
                                   on the first layout of release 1.2
=========================  ======  ==========================================

On release 1.2's final layout, the gap on paths from input ports was at
most 4.9 ps, below the 7.5 ps of paths from registers. The input margin
stays at 24 ps, because the 19 ps of the first layout is not explained.

The repairs pad only the ends that miss the margin. They also aim at the
top's setup goal of +50 ps, which the flow reads 10 to 20 ps more
pessimistically than sign-off. The forwarded clock
``axi_clk_out`` is left to sign-off, since the flow's two-corner session
gives it the slow corner's latency up to the divider.

The partition's hold repair uses the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which give more delay for their area than ``BUFx2``, and its
port buffers stay ``BUFx2``. Its repairs aim at zero setup slack. After
detailed routing, on extracted wires, the cells of paths under the
partition's setup goal of +45 ps are swapped to SLVT, which keeps every
footprint and so the routing.

Power
=====

Bumps sit on a 50 um array over the whole block, VDD and VSS alternating in
a checkerboard, so a rail's nearest bumps are 70.7 um apart and no point
is more than 50 um from a bump of each rail. Each bump lands on the M9
straps under a 16 um pad.

- The top has an M8 and M9 mesh, with vias through M7 to the partitions'
  M6 supply pins and to the top's own M5 and M6 grid.
- The partition grid is M1 and M2 rails, M5 and M6 straps, and M5 straps
  across the SRAMs' M4 supply pins. Its supply pins are on M6.

The IR limit is 3% per rail at 1.25 times each workload's power, which is
3% / 1.25 = 2.4% at the workload's own power. Because the drops of the
two levels add, the limit is split between them.

=========  ======  ===========  =====================================
level      share   at 0.63 V    path
=========  ======  ===========  =====================================
top        2.0%    12.6 mV      bump, M9 and M8 mesh, vias to M6 pins
partition  0.4%    2.5 mV       M6 pin, M5 and M6 straps, cell rails
total      2.4%    15.1 mV
=========  ======  ===========  =====================================

The top takes most of it because its current travels up to 50 um
laterally from a bump, while a partition's current travels a few
micrometres from a top-level via to a cell rail. With narrow M8 and M9
straps the top alone would drop about 4% over a partition, at about
2.6 W/mm2 there. The drop scales with the inverse of the fraction of each
layer that the straps cover, so the M8 and M9 straps cover about half of
each layer, with via arrays at every crossing down to M6. The first grid is
checked against the budget before placement work goes on.

==============================  ===========================================
item                            assumption
==============================  ===========================================
SRAM power                      3 mW per macro accessed each cycle, 0.2 mW
                                idle
functional peak workload        full intake, heavy same-pixel overlap,
                                every macro accessed each cycle
shift workload                  all chains toggling, staggered, SRAMs idle
partition power                 25 to 30 mW (estimate)
block power                     about 250 mW (estimate)
==============================  ===========================================

In the functional peak workload the passing sign-off runs of the run table
measured 24.5 mW for a partition and 208.2 mW for the block.

Spare cells
===========

From release 1.3 both levels carry islands of spare cells, so that a fix of
a few gates after tape-out changes only wires and vias. Every island holds
the same kit cells, chosen for the fixes that usually come late: a missed
term in a decode, an inverted enable, a mux select or a held state bit.

=====  =======================  ============================================
slot   cell                     use in a fix
=====  =======================  ============================================
inv0   ``INVx2_ASAP7_75t_R``    inverted enable, and one leg of a 2:1 mux
inv1   ``INVx2_ASAP7_75t_R``    second inversion or a repowered net
buf    ``BUFx2_ASAP7_75t_R``    repowering or a delay on a hold path
nand0  ``NAND2x1_ASAP7_75t_R``  added term of a decode
nand1  ``NAND2x1_ASAP7_75t_R``  second term or a gated enable
nor0   ``NOR2x1_ASAP7_75t_R``   added term of an active-low decode
nor1   ``NOR2x1_ASAP7_75t_R``   second term
aoi22  ``AOI22x1_ASAP7_75t_R``  two product terms, inverted
oai22  ``OAI22x1_ASAP7_75t_R``  two sum terms, inverted
ao22   ``AO22x1_ASAP7_75t_R``   2:1 mux with one of the inverters
xor2   ``XOR2x1_ASAP7_75t_R``   conditional inversion or a parity term
sdf    ``SDFHx1_ASAP7_75t_R``   a held state bit, the design's own scan flop
tielo  ``TIELOx1_ASAP7_75t_R``  ties every input of the island
tiehi  ``TIEHIx1_ASAP7_75t_R``  a constant one for a fix
=====  =======================  ============================================

An island takes 109 sites, 5.886 um of row and 1.589 um2. Each instance is
named ``spare_<island>_<slot>`` at both levels (``spare_g4_nand1``), its tie
net ``spare_<island>_lo``, and every output but the tie-low cell's is
unconnected. The spares are created after the chains are stitched and
before global placement, fixed at their places, and the logic and fill go
around them. Every spare but the flop is ``dont_touch``, so no repair sizes,
removes or uses one. The flop has its clock, data, scan input and scan
enable tied low and is in no chain. It carries no ``dont_touch`` because the
tree builder stops on a flop that has one. Being a scan flop, it can be
stitched into a chain in metal when a fix adds state, which keeps full scan.

A fix that adds a spare flop takes its clock from a leaf net of the stagger
group of the logic it joins. If it also joins a chain of another group, a
lockup latch rule applies as for every crossing (see Scan), and an island
holds no latch, so such a fix keeps the flop out of the chain.

The project's scripts that read registers (flat timing and the clock
measurement, the partition's placement check, both chain checks, the
floorplan check and the top's restitch) set aside exactly the ``spare_``
registers, and fail unless there is one per island. The synthesized cell
count and the size estimate leave the spares out. They are counted as a
class of their own.

Reach
-----

No placed standard cell (taps, end caps, fill and spares aside) may lie
more than 25 um, Manhattan, from the centre of its nearest island. A fix
then adds at most about 50 um of wire to a path, out to the island and
back. At SS on M2 and M3 (about 32 ohm/um and 0.17 fF/um) 50 um is 1.6 kohm
and 8.7 fF. We load each spare gate with the whole wire and the 0.51 fF
data pin of an ``SDFHx1``, give it a 20 ps input slew and read its worst
arc in the kit's slow-corner RVT tables. The wire's own RC adds about 8 ps.

=============  ========  ===========  ==========
spare          gate      output slew  connection
=============  ========  ===========  ==========
``INVx2``      40 ps     68 ps        47 ps
``BUFx2``      56 ps     70 ps        64 ps
``NOR2x1``     73 ps     134 ps       80 ps
``NAND2x1``    75 ps     141 ps       83 ps
``AOI22x1``    76 ps     143 ps       84 ps
``OAI22x1``    76 ps     143 ps       84 ps
``XOR2x1``     85 ps     137 ps       93 ps
``AO22x1``     93 ps     136 ps       100 ps
=============  ========  ===========  ==========

Only the inverters fit in the 45 to 50 ps of setup slack that the release
keeps at its worst paths. The buffer costs 64 ps, and every other gate of
an island is x1 and costs 80 to 100 ps a connection. The gate sets that,
not the wire. Two costs lie outside the table:

- The slow edge of an x1 gate raises the setup time of the ``SDFHx1`` that
  it feeds by 19 to 24 ps, from a 20 ps edge to a 140 ps one.
- A source tapped for a fix gains 25 um of wire and a spare input, about
  5.3 fF. An ``SDFHx1`` output that drove 1 to 4 fF then switches 31 to
  42 ps later at SS (with a 30 ps clock edge), on every path that it
  starts and not only on the fix's.

A fix through the x1 spares therefore goes on paths with at least 100 ps
of slack, or its paths are timed in every mode before its islands are
chosen. At twice the reach an ``INVx2`` connection costs about 97 ps and
an x1 gate 157 to 178 ps. The routed figures of revision 3 are in its run
record.

The islands are placed by a cover rule from the floorplan's regions, found
by query, and the rule is checked before global placement: every point of
every row, sampled each micron, must lie within 25 um of an island's
centre. After routing a project check counts the spares by island and
cell in the final DEF and netlist and measures the largest distance from a
standard cell to its nearest island.

Island plan
-----------

==========================  =======  ======================================
region                      islands  rule
==========================  =======  ======================================
partition channels          2        one in each channel between the macros
                                     on the pin edge, 19 um below it
partition below the macros  9        3 by 3 grid from the core's foot to the
                                     foot of the tag macros' halos, about
                                     22 by 21 um
top channels                18       three in each half of each channel, at
                                     1/6, 1/2 and 5/6 of the partition
                                     height from the die edge, each split
                                     over two rows
top spine                   25       two rows a quarter of the spine's rows
                                     in from each edge, at most 29.9 um
                                     apart and staggered by half a step
top west strip              6        three in each half, at the channels'
                                     depths
top east cap                11       one column at the trunk's x, under
                                     25 um apart, between the trunk's
                                     stations
==========================  =======  ======================================

The top thus has 60 islands (95.3 um2) and the partition 11 (17.5 um2). A
channel row is 5.616 um wide, narrower than an island, so a channel island
takes two rows. Two islands in a channel half would cover about 89 um of
its 99 um, and the spine's islands can't reach the rest of the mouth
without a third row, so each half takes three. The cap column stands in the
middle of the cap, where the trunk runs north and south, and its islands
fall between the trunk's stations.

Islands keep clear of the cells that later stages place at planned spots.
In the partition the buffer that the clock tree stage puts beside each
SRAM's clock pins has a kept-clear box on both sides of the macro's halo.
At the top the trunk buffers and taps are checked against the islands when
they are placed, and the stage stops if one lies within 0.5 um of an
island.

Revision 3
==========

Release 1.4 is revision 3 of the top, a metal-only fix on the routed top
of release 1.3 made with its spare cells, and release 1.5's 900 MHz grade
is release 1.4. The RTL and testbench now carry revision 3 themselves, and
both grades are laid out from them, so the fix described below is no
longer made. Its scripts, patches and configuration stay in the tree as
they ran at ``d14ba5f`` (tag ``v1.5``), outside the build and CI.

Function
--------

Revision 3 changes two things that software sees, both in the AXI slave of
``olu_csr``:

- ``ID`` reads ``32'h4F4C_0003`` instead of ``32'h4F4C_0002``. Only bit 0
  changes.
- A write to a read-only register (``ERROR_INFO``, ``ERROR_KEY``, the eight
  counters and ``ID``) answers SLVERR and changes nothing, whatever its
  strobes. Revision 2 answers OKAY there. ``STATUS``, whose bit 1 is
  write-1-to-clear, keeps OKAY. Unmapped addresses keep DECERR, and a
  ``SEED`` write outside quiescence keeps SLVERR.

The chip's register conventions require an error response to a write that
a register cannot take, which revision 2 did not give. The interface
specification states the rules of both revisions.

Both changes are next-state changes of exactly two registers,
``u_csr.s_axi_rdata[0]`` and ``u_csr.s_axi_bresp[1]``. Synthesis of the
patched RTL must differ from the release's in these two registers and in no
other. In a cycle without the AXI reset, the new D inputs are the old ones
with one term added::

  s_axi_rdata[0]  |= read_go  && read_word == ID
  s_axi_bresp[1]  |= write_go && write_word in {ERROR_INFO, ERROR_KEY,
                                                counters, ID}

In revision 2 the old D input is 0 in the cycles where the term is 1,
because ``ID`` bit 0 is 0 and a read-only write answers OKAY. ``bresp[0]``
stays 0, so the response is SLVERR.

Reset qualification
-------------------

Both registers are cleared by the synchronous AXI reset, so each new term
must be 0 while ``s_axi_aresetn`` is low. Each term is ANDed with a net
that already carries the reset behind the hold padding of the port path.
Two kinds qualify:

- the D inputs of ``read_data_valid`` and ``write_response_valid``. When
  ``read_go`` is 1, the D input of ``read_data_valid`` equals the AXI
  reset as the registers sample it, and the same holds for ``write_go``
  and ``write_response_valid``, so these nets carry the reset in every
  cycle in which a term can be 1;
- any net whose every path from ``s_axi_aresetn`` passes a hold buffer of
  the layout, such as the buffered copies of the reset that feed the AXI
  registers' own reset logic, or a net that already ANDs such a copy with
  ``write_go``.

The fix takes the nearest such net whose hold and setup slack allow the new
load (section Timing of the fix).

The terms never take the ``s_axi_aresetn`` port net. That would open a new
short path from an input port to both changed D pins, through two or three
x1 spares. In the scan modes the tester may change the port at the mean
clock arrival of ``scan_clk0``, and at FF such a path would need about 30
to 40 ps of hold. Release 1.3 keeps 5.2 ps above the hold goal there, and
no cell can be added to pad the path. Revision 2's tap on the same net
cost 106 ps of setup to ``axi_ports_enable``.

Metal-only rules
----------------

- Every cell of release 1.3's top keeps its master, orientation and place,
  fill included. Nothing is added, removed, resized or moved, and fill is
  neither removed nor inserted again.
- Only the pins of the spares used and the D pins of the two registers
  change nets. Inputs of a used gate that the fix does not need stay on
  their tie net.
- The spares and their tie nets carry ``dont_touch``. It is cleared on
  exactly the cells and tie nets used, they are rewired, and it is set
  again. No repair runs in between, and the cleared and set items are
  counted afterwards.
- The changed nets are routed with the wiring of every other net held. The
  routing runs in a session of its own, read from the rewired DEF with
  the held nets as special wires, and the changed nets' wires are spliced
  back into that DEF. Only the changed nets are rerouted.
- The ECO lists every spare pin that it rewires. The spare check accepts
  those pins as connected and fails on any other connected spare pin.
  The hand-off's spare table comes from revision 3's build, marks the
  used spares and gives each island's free count.

Timing of the fix
-----------------

Before the islands are chosen, every path through the two D pins and every
net that gains a load is timed in every mode at both corners, with the
costs under Reach. ``s_axi_rdata[0]`` has core-clock sources (``seed[0]``,
``QUIESCENT``, bit 0 of ``ERROR_INFO`` and ``ERROR_KEY`` and bit 0 of every
counter), which are timed at one core period, 1.111 ns, into the AXI
clock. Those paths have the core's margins, not the AXI period's.

The reach rule bounds the distance to the nearest island, not to the
island that a fix uses. The run record therefore gives the length and the
routed delay of every connection, and the longest one.

Sign-off of revision 3
----------------------

Revision 3 has its own sign-off configuration, ``goby_olu_r3``, on the
patched sources. Its frozen table starts from release 1.3's final DEF and
keeps the ports, pins, pin order, outline, clock tree, placement and base
layers. Its goals:

====================================  ======================  =================================
goal                                  bound                   reason
====================================  ======================  =================================
``cells_added``, ``cells_removed``,   at most 0               metal only, fill included
``cells_resized``, ``cells_moved``
``nets_rerouted``                     at most the number of   every other net keeps its wiring
                                      changed nets
``cell_area_um2``                     at most 6,900 um2       release 1.3's goal, the spares
                                                              add no area
``power_mw``, functional peak         at most 208.42 mW       the chip's power budget
``setup_slack_ns``, every mode        at least +50 ps         release 1.3's goal
``hold_slack_ns``, FF, every mode     at least +5 ps          release 1.3's goal, and no cell
                                                              can be added to mend hold
====================================  ======================  =================================

For the fix, the revision's RTL and testbench were copies of the release's
with the revision's patches applied. The revision's testbench expects
SLVERR and the new ``ID`` where the release's expects OKAY and the old
value. Cross-runs put each testbench on the other
revision's RTL, and each must fail exactly the checks of the changed rules.
Sign-off checks the routed netlist for equivalence with the synthesis of
the patched RTL, and the project's flat timing covers hold in ``func``,
``shift`` and ``capture`` at FF.

Scan
====

The design is full scan with clock gating. Chains stay inside one stagger
group. Bank chains stay inside their partition and top chains inside the
top, so no chain crosses groups and no lockup latch is planned. If scan
insertion must cross groups, the crossing gets a lockup latch.

- Each chain holds at most 250 flops.
- Chain lengths are balanced within 10% over the whole block.
- There are 16 chains per bank and 41 for the top, 169 in all
  (``SCAN_CHAINS``). The counts follow from the first scan-inserted flop
  counts (3,734 flops per bank and about 9,570 in the top), which put every
  chain at 233 or 234 flops. The seven-entry lookup queue and its one-hot
  pointers bring a bank to 3,969 flops in chains of 248 or 249, and the top
  to 9,614 in chains of 234 or 235, 6% apart. A bank can take 31 more flops
  within 250 per chain.
- Group 0 therefore has 73 chains (41 top, 16 each for ``u_bank0`` and
  ``u_bank1``), and groups 1 to 3 have 32 each.
- ``scan_in[16 b + c]`` and ``scan_out[16 b + c]`` serve chain c of
  ``u_bank{b}``, and ``scan_in[128 + c]`` and ``scan_out[128 + c]`` chain c
  of the top.

Every crossing between stagger groups, in chains and at partition ports,
is a hold path at FF and is closed in ``shift`` mode.

The top's chains are first stitched by place after global placement, which
keeps each chain near its ports. Once the clock tree stands they are
stitched again in the order of a depth-first walk of group 0's tree: the
flops of one leaf net follow each other, nearest first, and the leaf nets
follow one another as the tree joins them, with the trunk taken last at
each station. The order is cut into pieces of the old chains' lengths, the
old chains take the pieces from west to east, and each piece runs in the
direction that puts its ends nearer its ports. A link then joins two flops
on one leaf net wherever a piece allows, and otherwise two leaf nets that
share the tree down to their nearest common buffer. Chain lengths, ports and
groups do not change.

Resets
======

Both resets are synchronous and active low. ``rst_n`` goes through three
registers in group 0's clock at the southwest corner and a fourth stage at
each destination (the bank's own input register, and a matching register
for the top's logic), so every part of the unit leaves reset in the same
cycle.

===================  ========================  ================================================
reset                minimum length            what sets it
===================  ========================  ================================================
``rst_n``            160 ``clk`` cycles        each bank clears 128 tag rows, one per cycle,
                                               plus 4 pipeline stages, with margin
``s_axi_aresetn``    4 rising edges of         the AXI slave's handshake registers
                     ``axi_clk_out``
both                 ``rst_n`` 160 cycles,     ``s_axi_aresetn`` needs running AXI edges,
                     ``s_axi_aresetn`` held    which start only after the core reset
                     4 AXI edges after it
===================  ========================  ================================================

While ``rst_n`` is low each bank walks its tag sets and writes zeros, with
a counter modulo 128, so 128 consecutive reset cycles clear every row from
any start state. The held buffer is not cleared, because the free list and
link table in flops decide which entries are valid.

Core reset alone
  clears every core register: intake, crossbar, router, banks, gather,
  repacker, counters, the seed (to 0) and the error capture. Every
  fragment, release and partial warp inside the unit is discarded. The
  divider is cleared, so ``axi_clk`` and ``axi_clk_out`` stop. The AXI-side
  registers (``CTRL``, ``FLUSH_TIMEOUT``) and the AXI slave are frozen, not
  reset, and a transfer in flight completes after the clock returns.
  ``frag_ready``, ``rel_ready`` and ``launch_valid`` are 0 during the reset.
  The five AXI handshake outputs are 0 too while the AXI clock is stopped.
  A core-clock register, the AXI port enable, gates them, and it loads only
  on edges that no rising edge of ``axi_clk_out`` follows one core cycle
  later, so its path to the ports is a multicycle path. The interface
  specification gives the edges, under Resets at the ports.

AXI reset alone
  resets the AXI slave, ``CTRL`` and ``FLUSH_TIMEOUT``. It never changes
  the seed, the counters or the error capture, which are core registers,
  so pixels that are busy keep their bank and set. ``INTAKE_EN`` goes to
  0, so intake stops, while fragments already inside drain and releases
  are still taken. A transfer in flight is abandoned. The AXI ready and
  valid outputs are 0 during the reset.

Both together
  give a core reset followed by an AXI reset. ``s_axi_aresetn`` is
  released at least 4 AXI edges after ``rst_n``, so the slave sees its
  reset on running edges.

The system must finish or kill every launched warp and discard its pending
releases before ``rst_n`` is released. A release of a fragment launched
before a core reset could otherwise free a pixel that is busy again with a
new fragment. The testbench's shader model keeps this rule and asserts it.

Verification
============

Reference model and testbench
-----------------------------

A Python reference model gives the launched fragments, order rules and
counters for any input trace, and the cycle rules of one bank (admission
into T0 and the wake port) as stated under Bank timing in the interface
specification. The self-checking top-level testbench is written from the
interface specification and checks the unit against the model and the
interface rules. Test inputs that the project writes are kept in
``tests/cases/``.

Some checks run in every run. The AXI handshake outputs are checked at
every core edge through each core reset. From any start state they must
be 0 by the sixth edge that samples ``rst_n`` low and stay 0 until the
third that samples it high. With a known slave they may fall only at the
fifth or sixth of those edges (the second ``clk`` edge after the last
rising edge of ``axi_clk_out``, by the divider's phase), and otherwise
change only at a rising edge of ``axi_clk_out`` or at the third edge that
samples ``rst_n`` high. No change may come one core cycle before a rising
edge of ``axi_clk_out``, which is the multicycle path from the AXI port
enable seen at the ports. After both resets the master must see only 0
until ``s_axi_aresetn`` rises. Each run prints the simulator's seed,
which also sets the random start of ``reset_core`` and ``reset_both``.

===================  =========================================================
run                  what it does
===================  =========================================================
``workload``         the throughput window and overdraw described above,
                     prints the three figures, gives activity for power
``latency``          lone releases on an idle unit, ``FLUSH_TIMEOUT`` 0,
                     prints ``FIGURE release_latency_cycles``
``overlap``          same-pixel lookups and releases at every spacing from
                     one to four cycles, two lanes on one bank, 40 lookups
                     to ``u_bank6`` on consecutive cycles with one release
                     entering, the two-tile walks across each tile-column
                     boundary that sends consecutive quads to banks of
                     column 3 (512 cycles each), and the window from tile
                     column 61
``full_tables``      fills one set past four ways, one bank's held buffer
                     and one retry queue, with same-pixel fragments queued,
                     checks the bank timing against the model through
                     the flush timer, and the retry order: the older of
                     two entries of different sets made ready together
                     goes first, and a younger entry of a set waits while
                     the oldest is in flight, at every pair of
                     neighbouring queue positions
``launch_stall``     ``launch_ready`` low for long stretches, ready lists
                     and held buffers fill, intake backs up
``flush``            partial warps with ``FLUSH_EN`` 0 and 1 and several
                     timeouts, and with ``FLUSH_TIMEOUT`` at its reset
                     value after both resets and after ``s_axi_aresetn``
                     alone, then two ``FLUSH_EN`` 0 streams that fill
                     ``u_bank6``'s retry queue and its held buffer and must
                     be taken whole, and the edge at which a partial warp
                     moves once that bank stops (n + 11 + 3 and
                     n + 257 + 3)
``errors``           wrong lanes and releases of pixels that are not busy,
                     capture and W1C clear, unmapped addresses, ``CLEAR``
                     against a wrong lane and a dropped release at each
                     edge around it from ``ERROR`` set and clear, and
                     ``CLEAR`` back to back with the W1C clear in both
                     orders
``seed``             seed writes while busy, while fragments are travelling
                     and when quiescent, then traffic with the new seed,
                     counter reads while the counters move, and ``STATUS``
                     reads and ``SEED`` writes at each edge around the rise
                     of ``QUIESCENT`` (r + 24 and c + 17) and its fall
                     (h + 2), and a full ``SEED`` write followed as closely
                     as the slave allows by one of the low byte, then of
                     the high byte, each keeping the other byte
``reset_core``       ``rst_n`` alone at minimum length from a random start
                     of every register, then in mid-traffic with an AXI
                     write frozen by it, with an access in the first cycle
                     after it
``reset_axi``        ``s_axi_aresetn`` alone at minimum length in
                     mid-traffic and in each cycle of a transfer
``reset_both``       both resets together from a random start of every
                     register, and ``rst_n`` in each cycle of a core-to-AXI
                     transfer
``shift``            scan shift and capture through every chain, with the
                     stated ``scan_en`` timing. On the netlist every chain
                     is loaded in full with random data before both resets
                     and again before ``rst_n`` alone, each at minimum
                     length and followed by traffic
===================  =========================================================

Model checking
--------------

The ordering rules are model-checked in Murphi before the bank RTL is
written, at the smallest size at which requests collide.

- A message model covers fragments, launches and releases of a few pixels,
  including a core reset. A message that a state does not expect is an
  error. It checks that a pixel has at most one launched, unreleased
  fragment, that fragments of a pixel launch in arrival order, and that
  the system cannot deadlock.
- A pipeline model covers one bank cycle by cycle with T0 to T2, the set
  and link bypasses, the reservation, the ready list and the retry queue
  rules, with the tables cut to the fewest sets, ways and entries at which
  lookups and releases collide. It checks the same properties and that no
  held entry is lost or used twice.

Each model states the sizes it uses and what it leaves out. Each
counterexample found becomes a testbench case. ``make model`` runs them
outside CI.

Own scripts
-----------

Our own scripts cover what the sign-off command does not measure: the
scan shift simulation through every chain on the final netlist, a
four-state simulation in which no control output is unknown after reset
and the handshake outputs are 0 through each core reset,
flat timing across the hierarchy, core skew and insertion delay, stagger
edge spacing, Vt mix, utilization and chain balance.

Release 1.5: a 1 GHz speed grade
================================

The GPU's faster bin runs its core at 1 GHz. Release 1.5 is release 1.4 plus
a second speed grade at a core period of 1.000 ns, with release 1.4's
function (revision 3, ``ID`` ``32'h4F4C_0003``, SLVERR on writes to
read-only registers), laid out anew at both levels. The 900 MHz grade is
release 1.4 as released, and the rest of this specification holds for both.

The grade keeps release 1.4's outlines, ports, pin places and order, scan
ports, 169 chains (16 per partition) and stagger groups, and both abstracts
must equal release 1.4's. Chain lengths follow the grade's netlist within
the limits of section Scan. Configurations and build folders are
``olu_bank_1ghz`` and ``goby_olu_1ghz``, and modules, instances, clocks,
modes and ports keep their names.

The released outline was sized from the partition's netlist at 53%
utilization, flops counted as scan flops. The grade's netlist gave 68.094 um
of width that way and moved every pin, so the grade draws release 1.4's core
of 1,220 sites by 366 rows (65.880 x 98.820 um), which its cells and macros
fill to 48.9% before the scan swap (the grade's floorplan run). The rest of
the floorplan follows as released.

Clocks and budgets
------------------

The grade's values are set once, in ``constraints/grade_1ghz/budgets.sdc``,
and its scan modes and top ports source the released files.

==================================  =============  ========  ======================
item                                900 MHz        1 GHz     rule
==================================  =============  ========  ======================
``clk``                             1,111 ps       1,000 ps  the grade
``clk`` uncertainty, setup, hold    33.3, 8 ps     30, 8 ps  setup 3% of the period
``axi_clk``, ``axi_clk_out``        2,222 ps       2,000 ps  ``clk`` / 2
AXI setup uncertainty               66.6 ps        60 ps     3% of the period
scan clocks, 1,250 ps apart         10 ns          10 ns     the tester's
``frag_``, ``rel_``, ``launch_``    500, 610, 445  the same  wires outside, in ps
``s_axi_``, from ``axi_clk_out``    1,100 ps       1,100 ps  the chip's AXI master
``rst_n``                           555 ps         500 ps    half the period
scan ports in ``func``              222.2 ps       200 ps    a fifth of the period
``scan_en`` in the flow, top        377.7 ps       270 ps    700 ps left inside
``scan_en`` in the flow, partition  727.7 ps       620 ps    350 ps left inside
partition ports, outside            722 ps         650 ps    65% of the period
sign-off's port-skew bound          55.6 ps        50.0 ps   5% of the period
==================================  =============  ========  ======================

The top's external delays stay in ps, because the wires to the rasterizer,
the shader arrays and the launch consumer do not shorten with the clock, so
the cut in the period falls inside the block. A release input keeps
1,000 - 610 - 30 = 360 ps inside, against 467.7 ps at 900 MHz. The AXI
ports lose 215.6 ps, 222.2 ps of AXI period less 6.6 ps of uncertainty,
and the chip's AXI master runs at 500 MHz.

One RTL for both grades
-----------------------

Both grades are laid out from one RTL with release 1.5's outlines and
pins. The grade's configurations include the 900 MHz ones and set only
what differs.

Closure
-------

With the released settings at the grade's clock, synthesis included, both
levels met setup and hold at the first layout. Development sign-off timing
gave +31.2 ps of setup at SS and +12.3 ps of hold at FF in the partition,
and +73.6 and +12.0 ps at the top. The change plan had only estimated
release 1.4 at 1.000 ns, at -40.7 ps on the partition's tag write path,
-26.4 ps at ``t2_base`` and +26.0 ps at the top. The run record Release
1.4 at the 1 GHz grade's constraints measures that layout.

The grade needs no RTL change of its own and is laid out from the 900 MHz
grade's RTL. A later change for timing would land in the tag pipeline,
so the pipeline model runs on it first, its collision cases go into a grade
testbench patch and its chain lengths are stated.

Five settings differ from the 900 MHz grade. After the partition's tree
repair, power is recovered on paths with more than the 100 ps of setup
slack that a fix through an x1 spare needs, and at the top on paths with
more than 60 ps (``GRADE_RECOVER_MARGIN``); at 40 ps the top's post-route
hold repair no longer fitted. The top's repairs aim at +20 ps
(``SETUP_SLACK_MARGIN``), not at the 900 MHz top's own goal of +50 ps,
because the grade's goal is +10 ps and the flow reads setup about 7 ps
better than sign-off. The partition's threshold swap after routing aims at
the grade's +10 ps. The top's leaf trees drive every sink cluster with a
``BUFx6f`` (``TOP_LEAF_CTS_ARGS``): left to choose, the tree builder put
159 ``BUFx12f`` behind the top's clock gates against release 1.4's 105. The
run records Closure of the 1 GHz partition, Closure of the 1 GHz top and
Three port faults mended give the figures of each step.

The layout tool's extractor reads 11% more wire capacitance than sign-off's
in the partition and 8.7% more at the top, and no option of it correlates
net by net. The grade's flow has no extraction setting, and the flat and
clock checks read each level's sign-off SPEF at each corner. On release
1.4 they read +67.1 ps of ``func`` setup at SS, +52.9 ps on the flow's
SPEF, and +10.2 ps of hold at FF (run record Extraction gap between the
layout flow and sign-off).

Power, IR drop and spares
-------------------------

Each level's functional peak may rise at most with the clock, so that the
speed is not bought with leakage or buffers. Its power configurations run
the testbench with ``+period_ns=1.0``, and sign-off's power check reports
that the workload runs ``clk`` at 1 ns. An SRAM takes 3.33 mW when accessed
each cycle and 0.22 mW idle, the 900 MHz figures at the same energy per
cycle, and the peak workload takes every SRAM as accessed. The shift
workload runs on the scan clock as released, with SRAMs idle at 0.2 mW, so
0.22 mW enters no grade workload. Scaled with the power, release 1.4's drops
of 1.24% at the top and 0.28% in the partition become about 1.4% and 0.31%,
within the 2.0% and 0.4% shares. The grade's layouts measure 0.32% in the
partition and 1.38% at the top (sign-off, worst rail).

The islands keep the released cover rule. On release 1.4's routed fix a
connection through a spare cost 16 to 76 ps at SS, so a metal-only fix on
the grade needs about 60 ps of setup slack through an ``INVx2`` and 100 ps
through the x1 gates. The run record Setup slack for metal-only fixes on the
1 GHz grade gives the share of endpoints that keep it.

Goals
-----

==============================  =========  ==========  ===============================================
goal                            partition  top         reason
==============================  =========  ==========  ===============================================
setup, every mode, SS and flat  +10 ps     +10 ps      a margin over 0
hold, every mode at FF          +5 ps      +5 ps       as released
functional peak power           27.309 mW  230.878 mW  the 900 MHz grade's 24.580, 207.811 mW x 1.111
cell area                       2,730 um2  6,690 um2   release 1.3's within 10%
==============================  =========  ==========  ===============================================

The released limits of the project's own checks hold: at most 5,000 hold
buffers in the top and 1,000 on its scan links, SLVT at most 25% at each level,
insertion at most 595 ps, core and group skews at most 100 ps, group spacing
at least 1 ns and spare reach at most 25 um.
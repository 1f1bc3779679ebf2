==========================
Goby-OLU interface
==========================

This is what the unit shows at its ports and registers. The architecture
behind it is in the specification. Figures and rules here are the ones a
testbench checks.

Conventions
===========

- Every core port is sampled on the rising edge of ``clk``. The AXI4-Lite
  port is sampled on the rising edge of ``axi_clk_out``.
- A transfer (handshake) happens at an edge that samples both valid and
  ready high. Edge 0 of a transfer is that edge, and edge n is the n-th
  rising edge after it.
- Ready outputs are driven from registers and never depend on the valid
  input of the same cycle.
- On the fragment and release ports the unit does not require an input
  valid to stay high until its handshake. The AXI port follows the AXI
  rules. The launch port keeps ``launch_valid``, ``launch_mask`` and
  ``launch_data`` stable from the edge that raises ``launch_valid`` until
  its handshake.
- Formats of the fragment, the release and the pixel key, and the hash,
  are given in the specification, section Formats and the hash.

Top-level ports
===============

Budgets are the external delays that the constraints apply, relative to
the port's clock, in and out alike.

.. list-table::
   :header-rows: 1
   :widths: 18 5 7 14 12 44

   * - port
     - dir
     - width
     - clock
     - budget
     - description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 900 MHz or 1 GHz by grade, southwest corner
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - by grade
     - core reset, active low, southwest corner
   * - ``frag_valid``
     - in
     - 4
     - ``clk``
     - 500 ps
     - one bit per lane, west edge
   * - ``frag_ready``
     - out
     - 4
     - ``clk``
     - 500 ps
     - one bit per lane
   * - ``frag_data``
     - in
     - 256
     - ``clk``
     - 500 ps
     - lane i in bits [64i+63:64i]
   * - ``rel_valid``
     - in
     - 2
     - ``clk``
     - 610 ps
     - one bit per release port, north edge at the spine centre
   * - ``rel_ready``
     - out
     - 2
     - ``clk``
     - 610 ps
     - one bit per release port
   * - ``rel_data``
     - in
     - 80
     - ``clk``
     - 610 ps
     - port j in bits [40j+39:40j]
   * - ``launch_valid``
     - out
     - 1
     - ``clk``
     - 445 ps
     - a warp is offered, east edge
   * - ``launch_ready``
     - in
     - 1
     - ``clk``
     - 445 ps
     - the shader arrays take the warp
   * - ``launch_mask``
     - out
     - 32
     - ``clk``
     - 445 ps
     - lanes that carry a fragment, filled from lane 0 upward
   * - ``launch_data``
     - out
     - 2048
     - ``clk``
     - 445 ps
     - lane i in bits [64i+63:64i], lanes outside the mask are undefined
   * - ``axi_clk_out``
     - out
     - 1
     -
     -
     - AXI clock, ``clk`` / 2, forwarded, south edge
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk_out``
     - 1,100 ps
     - AXI reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 8
     - ``axi_clk_out``
     - 1,100 ps
     - write address, no protection signals
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk_out``
     - 1,100 ps
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk_out``
     - 1,100 ps
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 8
     - ``axi_clk_out``
     - 1,100 ps
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk_out``
     - 1,100 ps
     - read data
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     -
     - tester clocks, 100 MHz, southwest corner
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 in shift and capture, southwest corner
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk3``
     - see below
     - 1 while shifting, southwest corner
   * - ``scan_in``
     - in
     - 169
     - group clock
     - 2 ns
     - chain inputs, over the channels
   * - ``scan_out``
     - out
     - 169
     - group clock
     - 2 ns
     - chain outputs, over the channels

``scan_en`` changes only while all four scan clocks are low, between the
falling edge of ``scan_clk3`` and the next rising edge of ``scan_clk0``.
The shift constraints give it an input delay of 0.25 ns after the falling
edge of ``scan_clk3``. Chain c of ``u_bank{b}`` uses ``scan_in[16b+c]``
and ``scan_out[16b+c]``, and chain c of the top uses ``scan_in[128+c]``
and ``scan_out[128+c]``. The chains of a south-row bank have their pins on
the south edge and those of a north-row bank on the north edge, over the
channels between the columns. The top's 41 chains are dealt over four
channels by chain number modulo 4, so chain c of the top is on the south
edge when c mod 4 is 0 or 1 (21 chains) and on the north edge otherwise
(20 chains). ``scan_out`` is 0 in RTL and is stitched in layout.

Speed grades
------------

The unit comes in two speed grades with the same ports, pins, function and
cycle counts. In both the AXI clock is ``clk`` divided by two, and the
AXI4-Lite master runs on ``axi_clk_out``. The fragment, release and launch
budgets are the same in both grades. The scan ports keep their 2 ns in the
scan modes and are timed at a fifth of the core period in ``func``.

=========  ========  =================  ===================  =========  ==================
grade      ``clk``   ``axi_clk_out``    ``s_axi_*`` budget   ``rst_n``  scan ports, ``func``
=========  ========  =================  ===================  =========  ==================
900 MHz    1.111 ns  2.222 ns, 450 MHz  1,100 ps             555 ps     222.2 ps
1 GHz      1.000 ns  2.000 ns, 500 MHz  1,100 ps             500 ps     200 ps
=========  ========  =================  ===================  =========  ==================

Partition ports
===============

``olu_bank`` has one clock pin, ``clk``, and every port is registered
inside the partition and on the top's side. Each budget gives 65% of the
period to the outside and 35% to the inside. All pins are on the
partition's north edge.

================  =========  ==============  ==============
mode              period     input delay     output delay
================  =========  ==============  ==============
func, 900 MHz     1.111 ns   0.722 ns        0.722 ns
func, 1 GHz       1.000 ns   0.650 ns        0.650 ns
shift             10 ns      6.5 ns          6.5 ns
capture           10 ns      6.5 ns          6.5 ns
================  =========  ==============  ==============

.. list-table::
   :header-rows: 1
   :widths: 18 5 7 70

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - the group clock of the bank's column
   * - ``rst_n``
     - in
     - 1
     - reset from the third stage of the reset pipeline, registered once
       inside (the fourth stage)
   * - ``lookup_valid``
     - in
     - 1
     - one lookup per cycle at most, sent only with a credit
   * - ``lookup_data``
     - in
     - 64
     - the fragment
   * - ``lookup_set``
     - in
     - 7
     - set from the hash, the tag is taken from the key bits
   * - ``lookup_credit``
     - out
     - 1
     - one-cycle pulse each time a slot of the 7-entry lookup input queue
       frees
   * - ``release_valid``
     - in
     - 1
     - one release per cycle at most, always accepted
   * - ``release_data``
     - in
     - 40
     - the release
   * - ``release_set``
     - in
     - 7
     - set from the hash
   * - ``wake_valid``
     - out
     - 1
     - a fragment to launch (a miss or a woken fragment), sent only with a
       wake credit
   * - ``wake_data``
     - out
     - 64
     - the fragment
   * - ``wake_credit``
     - in
     - 1
     - one-cycle pulse each time the gather frees a slot of its 4-entry
       queue for this bank
   * - ``stat_idle``
     - out
     - 1
     - no busy pixel, no held or queued fragment, pipeline and queues empty
   * - ``stat_full``
     - out
     - 1
     - the oldest lookup of the input queue waits because no held entry is
       free or the retry queue is full
   * - ``stat_lookup``
     - out
     - 1
     - pulse, a lookup entered T0 for the first time (retries not counted)
   * - ``stat_chain``
     - out
     - 1
     - pulse, a lookup was appended to a busy pixel's chain
   * - ``stat_retry``
     - out
     - 1
     - pulse, a lookup was put into the retry queue (first time only)
   * - ``stat_drop``
     - out
     - 1
     - pulse, a release of a pixel that is not busy was dropped
   * - ``stat_drop_data``
     - out
     - 40
     - the dropped release, valid with ``stat_drop``
   * - ``scan_en``
     - in
     - 1
     - to the clock gates' SE pins and the scan flops
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs, 0 in RTL

The top keeps a lookup credit counter per bank and the bank keeps a wake
credit counter. They are 7 and 4 after reset, fall by one for each
transfer and rise by one for each credit pulse. A transfer is sent only when the
counter is above 0. The partition has no configuration port, because the
hash is computed at the top and nothing in the bank is programmable.

Bank timing
-----------

A bank takes one operation into its tag pipeline (T0, T1, T2) in each
cycle: a release first, then the retry candidate, then the oldest lookup
of its input queue. A lookup written into the input queue at one edge can
enter T0 in the next cycle. It enters in the first cycle with no release
and no retry candidate in which a held entry can be reserved and the
retry queue has room for it, that is, while the queued entries and the new
lookups in T1 and T2 number at most seven. Each of those may still go to
the queue.

A miss in T2 takes the wake register, and leaves on the wake port in the
next cycle, when the bank holds a wake credit and issued no held-buffer
read in the cycle before. Otherwise the miss is written to the held buffer
and joins the ready list. The held buffer reads the head of the ready
list, or the fragment that a release in T2 wakes, in every cycle in which
it is not written and a wake credit is left after that cycle's miss. The
fragment read leaves on the wake port two cycles after the read.

With nothing else in the bank, these rules give the following cycles.

=================================================  =============================
case                                               cycles
=================================================  =============================
four lookups written at edges n to n + 3, misses,  enter T0 in n + 1 to n + 4
up to five entries queued for another set
the same with six entries queued                   n + 1, n + 2, n + 4, n + 5
the same with seven entries queued                 n + 1, n + 4, n + 7, n + 10
a release in T2 in cycle c wakes W, misses M1 and  wake port: W in c + 2, M2 in
M2 follow in c + 1 and c + 2, four wake credits    c + 3, M1 in c + 4
=================================================  =============================

Fragment intake
===============

Lane i takes fragments whose pixel has quad position ``{y[0], x[0]}`` = i.
The four lanes are independent, and each has its own valid and ready.

``frag_ready[i]`` is 0 during a core reset, while ``CTRL.INTAKE_EN`` is 0,
and while lane i cannot take more. No fragment is taken after edge c + 3
of the write that clears ``INTAKE_EN``, where c is the first ``clk`` edge
that samples the write's ``bvalid`` high. Fragments accepted up to then
are processed normally.

Every accepted fragment is launched exactly once, with its 64 bits
unchanged, unless a core reset discards it first.

Releases
========

Each launched fragment must be released exactly once, on either port, by a
release that carries its key. The source field is kept only for error
capture. The unit cannot tell two fragments of one pixel apart, so a
release frees whichever fragment of its pixel was launched.

The router passes one release per bank per cycle. When two releases meet
on one bank, port 0's goes first unless port 1's lost a conflict in the
cycle before. The loser of a conflict waits one cycle and goes ahead of the
next cycle's releases to its bank. While it waits, the next release of its
port waits one cycle behind it, whatever its bank, and without that
priority. A release therefore waits at most two cycles in the router. Each
cycle of waiting adds one to its latency and to the time at which its drop
reaches the counters and the capture.

``rel_ready[j]`` is 0 during a core reset. Outside reset it is 0 only for
the cycle after an edge at which port j takes a release while the release
ahead of it on port j loses its bank. Releases are taken while
``INTAKE_EN`` is 0 and while the launch port is stalled.

Warp launch
===========

``launch_valid`` offers a warp of n lanes, with ``launch_mask`` bits 0 to
n-1 set and the rest clear. A full warp has n = 32. A partial warp
(0 < n < 32) launches only by the flush rule.

Let w be the edge at which the most recent lane was written into the
assembly buffer. With ``FLUSH_EN`` = 1, a partial warp moves to the launch
register at the first edge e at or after w + 1 + ``FLUSH_TIMEOUT`` at
which the launch register is empty or handing over its warp. A lane
written before e restarts the count, and a lane written at e starts the
next warp. With ``FLUSH_EN`` = 0 a partial warp waits until it fills. A
full warp moves at the first such edge after its 32nd lane is written.
``launch_valid`` is high from the move edge on.

With either value of ``FLUSH_EN``, a partial warp also moves while a bank
holds a lookup that it cannot take because its held buffer has no free
entry or its retry queue is full (``stat_full``). Such a lookup may be
waiting for the releases of the partial warp's own fragments, so the warp
does not wait for more lanes. The repacker sees the wait three cycles
late, from the fourth edge after its first cycle, and moves the partial
warp at the first edge at which it sees the wait and the launch register
is empty or handing over its warp. A lane written at that edge starts the
next warp, as under the flush rule. Because held entries free with the
bank's releases and reads, where warps are cut is not specified while a
bank waits so. Conservation and the ordering rules hold.

``FLUSH_EN`` acts from edge c + 2 and ``FLUSH_TIMEOUT`` from edge c + 4 of
the write that changes it (edge c as under Clearing the counters). The
timeout is compared as it stands and is not latched per warp, so a waiting
warp whose new timeout has already passed moves then.

The gather takes at most one wake of each bank in a cycle. Wakes that
leave one bank on consecutive cycles, while no other bank wakes and no
warp waits for the launch register, are written into the assembly buffer
on consecutive cycles. The flush rule then cuts them into warps by the
bank timing under Partition ports.

While ``launch_ready`` is low, the offered warp stays on the port
unchanged. The unit keeps taking releases, fills its queues and held
buffers, and then stops taking fragments. Nothing is lost.

Ordering rules
==============

These hold at the ports for every run. They define correct operation
together with the conservation rule under Fragment intake.

#. When a fragment of pixel P is launched (its launch handshake), every
   earlier launched fragment of P has had its release handshake.
#. Fragments of P that arrived on one lane launch in their arrival order.
#. Order between different pixels is free, within a warp and across warps.
#. A warp never holds two fragments of one pixel (this follows from
   rule 1).
#. Order between fragments of one pixel that arrived on different lanes
   (possible only with a wrong lane) is free.

Latency
=======

Release latency is counted from a release handshake to the edge after
which ``launch_valid`` is first high, with ``FLUSH_EN`` = 1,
``FLUSH_TIMEOUT`` = 0, an idle unit, ``launch_ready`` high, and one held
fragment behind the released pixel. It is at most 11 edges. The
testbench reports ``release_latency_cycles`` as that count minus one, so
the goal is 10. A lone fragment whose pixel is free, on an idle unit with
the same settings, is offered on the launch port within 32 cycles of its
handshake. This second figure is a watchdog bound, not a goal.

AXI4-Lite port
==============

The slave takes one write and one read at a time, and they proceed
independently. AW and W may arrive in either order or together.

- ``awready`` and ``wready`` are 1 when no write is in progress, each
  falls after its own handshake, and both rise again after the B
  handshake.
- ``bvalid`` rises within 4 AXI cycles after the later of the AW and W
  handshakes and stays high until ``bready``.
- ``arready`` is 1 when no read is in progress. ``rvalid`` rises within
  4 AXI cycles after the AR handshake and stays high until ``rready``.
- Address bits [1:0] are ignored. Byte lanes whose ``wstrb`` bit is 0
  keep their old value in RW fields.
- A write is performed at the edge that raises ``bvalid``, and a read
  takes its data at the edge that raises ``rvalid``. When the last
  handshake of a write and the AR handshake of a read come at the same
  edge, the read's ``rvalid`` rises at least one AXI edge after the
  write's ``bvalid``, so the read returns the written value. A read that
  meets a write in this way returns every register as it is after the
  write has acted, so every counter reads 0 after ``CLEAR``.
- Each rising edge of ``axi_clk_out`` comes just after the rising edge of
  ``clk`` that raises it, edge k. At that AXI edge the slave takes every
  core value as it stood before edge k: the read data of ``SEED``,
  ``STATUS``, ``ERROR_INFO``, ``ERROR_KEY`` and the counters, the
  ``QUIESCENT`` value that decides a ``SEED`` write, and the seed bytes
  that a ``SEED`` write with a partial strobe keeps. A counter read whose
  ``rvalid`` rises at that edge counts the handshakes up to edge k - 3.
  A ``SEED`` write performed at the AXI edge after edge c - 1 changes the
  seed at edge c, as ``CLEAR`` acts (Clearing the counters).
- Responses are OKAY (``2'b00``), SLVERR (``2'b10``) and DECERR
  (``2'b11``).

Register map
============

All registers are 32 bits at byte addresses. Bits not listed read 0 and
ignore writes. Releases 1.1 to 1.3 carry revision 2 of the top, and release
1.4 carries revision 3. Revision 3 differs from revision 2 in two places,
the value of ``ID`` and the response to a write to a read-only register.
Every other rule holds for both.

.. list-table::
   :header-rows: 1
   :widths: 7 17 12 50 14

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``CTRL``
     - RW, AXI side
     - [0] ``INTAKE_EN``, [1] ``FLUSH_EN``, [8] ``CLEAR`` (write 1 clears
       every counter and ``STATUS.ERROR``, reads 0)
     - 0 (``s_axi_aresetn``)
   * - 0x04
     - ``SEED``
     - RW, core side
     - [9:0] ``SEED``, the hash seed. A write is performed (OKAY) only
       when ``STATUS.QUIESCENT`` is 1 as the AXI edge that performs it
       samples it (AXI4-Lite port), and otherwise answers SLVERR and
       changes nothing.
     - 0 (``rst_n``)
   * - 0x08
     - ``FLUSH_TIMEOUT``
     - RW, AXI side
     - [15:0] core cycles a partial warp waits after its last lane before
       it launches, when ``FLUSH_EN`` is 1. 0 launches it at once.
     - 32 (``s_axi_aresetn``)
   * - 0x0C
     - ``STATUS``
     - RO, W1C on [1]
     - [0] ``QUIESCENT``, [1] ``ERROR`` (an error was captured, write 1
       clears it and re-arms capture), [15:8] bank idle, bit 8 + b for
       ``u_bank{b}``
     - 0 (``rst_n``)
   * - 0x10
     - ``ERROR_INFO``
     - RO
     - [1:0] kind of the first error since clear (1 wrong lane, 2 dropped
       release), [3:2] lane of a wrong-lane error (0 for a dropped
       release), [31:16] source of a dropped release (0 for a wrong lane)
     - 0 (``rst_n``)
   * - 0x14
     - ``ERROR_KEY``
     - RO
     - [23:0] key of the first error
     - 0 (``rst_n``)
   * - 0x20
     - ``CNT_FRAGMENTS``
     - RO
     - fragment handshakes
     - 0 (``rst_n``)
   * - 0x24
     - ``CNT_RELEASES``
     - RO
     - release handshakes
     - 0 (``rst_n``)
   * - 0x28
     - ``CNT_WARPS``
     - RO
     - launch handshakes
     - 0 (``rst_n``)
   * - 0x2C
     - ``CNT_LANES``
     - RO
     - lanes launched (set bits of ``launch_mask`` at launch handshakes)
     - 0 (``rst_n``)
   * - 0x30
     - ``CNT_CHAINED``
     - RO
     - lookups appended to a busy pixel's chain, all banks
     - 0 (``rst_n``)
   * - 0x34
     - ``CNT_RETRIES``
     - RO
     - lookups sent to a retry queue, first time only, all banks
     - 0 (``rst_n``)
   * - 0x38
     - ``CNT_DROPPED``
     - RO
     - releases dropped because the pixel was not busy
     - 0 (``rst_n``)
   * - 0x3C
     - ``CNT_LANE_ERRORS``
     - RO
     - fragments on the wrong lane
     - 0 (``rst_n``)
   * - 0x40
     - ``ID``
     - RO
     - fixed value
     - ``32'h4F4C_0002``, ``32'h4F4C_0003`` in revision 3

- Unmapped addresses (0x18, 0x1C and 0x44 to 0xFC) answer DECERR. A read
  returns 0 and a write changes nothing.
- A read of a mapped address answers OKAY.
- Writes answer as the table under Write responses gives.
- Counters are 32 bits and wrap. A counter read includes every event at
  least 16 core cycles before the AR handshake. For ``CNT_DROPPED`` the
  event is the release handshake. Bank events
  (``CNT_CHAINED``, ``CNT_RETRIES``, ``CNT_DROPPED``) reach the counters a
  few cycles after the bank acts, so exact comparisons are made when the
  unit is quiescent.
- ``CNT_CHAINED`` and ``CNT_RETRIES`` depend on timing wherever a lookup
  and the release of its pixel, or of a way in its set, are in flight
  together. They are compared exactly only in directed cases without such
  overlap, and otherwise as bounds (never above ``CNT_FRAGMENTS``).
- ``QUIESCENT`` is 1 when ``INTAKE_EN`` is 0 and the intake, crossbar,
  router, every bank, the gather and the repacker (assembly buffer and
  launch register) have been empty for at least 16 consecutive core
  cycles. A bank is empty only when no pixel is busy. The count restarts
  at 0 after a core reset. ``QUIESCENT`` is 1 from 32 core cycles after
  the later of the last release handshake and edge c of the write that
  cleared ``INTAKE_EN`` (as under Clearing the counters), once every
  accepted fragment has been launched and released. It is 1 from edge
  r + 24 when the last event is a release handshake at edge r that meets
  no other release in the router, and from edge c + 17 when the write
  that cleared ``INTAKE_EN`` comes last. A release handshake at edge h
  makes it 0 from edge h + 2.
- ``STATUS`` bit 8 + b is 0 while a pixel of ``u_bank{b}`` is launched and
  not released. It is 1 from 12 core cycles after the release handshake
  that frees the bank's last busy pixel, when nothing else for the bank is
  inside. After a core reset the bank idle bits read 1 from the eighth
  edge after the first edge that samples ``rst_n`` high.
- Capture holds the first error while ``ERROR`` is 0 and sets ``ERROR``.
  Later errors are counted but not captured until software clears
  ``ERROR``, with a write of 1 to ``STATUS`` bit 1 or with ``CLEAR``.
  ``ERROR_INFO`` and ``ERROR_KEY`` keep their values after the clear until
  the next capture.

Write responses
---------------

A write that answers SLVERR or DECERR changes nothing. The response to a
write depends only on its address, on the revision and, for ``SEED``, on
``QUIESCENT``. The strobes never change it, so a write with ``wstrb`` 0
answers as any other write to the same address.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - address
     - revision 2
     - revision 3
     - effect
   * - ``CTRL`` (0x00), ``FLUSH_TIMEOUT`` (0x08)
     - OKAY
     - OKAY
     - the enabled byte lanes are written
   * - ``SEED`` (0x04), ``QUIESCENT`` 1
     - OKAY
     - OKAY
     - the enabled byte lanes are written
   * - ``SEED`` (0x04), ``QUIESCENT`` 0
     - SLVERR
     - SLVERR
     - none
   * - ``STATUS`` (0x0C)
     - OKAY
     - OKAY
     - ``ERROR`` is cleared when ``wstrb[0]`` and ``wdata[1]`` are both 1,
       and nothing else changes
   * - ``ERROR_INFO`` (0x10), ``ERROR_KEY`` (0x14), the eight counters
       (0x20 to 0x3C), ``ID`` (0x40)
     - OKAY
     - SLVERR
     - none
   * - unmapped (0x18, 0x1C, 0x44 to 0xFC)
     - DECERR
     - DECERR
     - none

Revision 3 answers SLVERR at the read-only registers because the chip's
register conventions require an error response to a write that a register
cannot take. A driver written for revision 2 that writes a read-only
register sees the error in revision 3, and the register is unchanged in
both.

Clearing the counters
---------------------

A ``CLEAR`` write acts at edge c, the first rising edge of ``clk`` that
samples its ``s_axi_bvalid`` high. ``axi_clk_out`` rises just after edge
c - 1, and that AXI edge raises ``bvalid``. The counters then hold only
the events from the clear's next cycle on. An event in the clear's own
cycle, or earlier, is not counted. At the ports the boundary lies at these
handshakes.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - handshake
     - last one left out
     - first one counted
   * - fragment (``CNT_FRAGMENTS``), wrong lane (``CNT_LANE_ERRORS``)
     - c - 1
     - c
   * - release (``CNT_RELEASES``)
     - c - 1
     - c
   * - launch (``CNT_WARPS``, ``CNT_LANES``)
     - c - 1
     - c
   * - release dropped by its bank (``CNT_DROPPED``)
     - c - 8
     - c - 7

A dropped release reaches the counters and the capture 7 cycles later
than a fragment, because it passes the router and the bank's tag pipeline
first. A release that waits in the router (at most two cycles, under
Releases) arrives one cycle later for each cycle it waits. A release taken
from c - 7 to c - 1 and dropped is therefore counted in ``CNT_DROPPED``
but not in ``CNT_RELEASES``.

``CLEAR`` also sets ``ERROR`` to 0 and arms the capture from the clear's
next cycle, so one write starts a clean profiling pass. The error of the
last handshake in the table that is left out (a wrong lane at c - 1, a
dropped release at c - 8) is neither counted nor captured, and the error
of the first one counted is both. An earlier error may have been captured
before the clear acted. ``ERROR`` then reads 0, and ``ERROR_INFO`` and
``ERROR_KEY`` keep that error until the next capture, as after the
write-1-to-clear of ``ERROR``.

The write-1-to-clear of ``ERROR`` acts at edge c of its own write, as
``CLEAR`` does, but re-arms the capture in that cycle. The errors that
``CLEAR`` leaves out last (a wrong lane at c - 1, a dropped release at
c - 8) are therefore captured.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum length
     - effect at the ports
   * - ``rst_n`` alone
     - 160 ``clk`` edges sampling it low
     - ``frag_ready``, ``rel_ready`` and ``launch_valid`` are 0 from the
       cycle after the first edge that samples ``rst_n`` low. They are
       sampled 0 at every edge up to the fourth after the first edge that
       samples ``rst_n`` high, and ``rel_ready`` (and ``frag_ready`` when
       ``INTAKE_EN`` is 1) is sampled 1 at the eighth.
       Every fragment, release and warp inside the unit is discarded, and
       the seed, counters, ``STATUS`` and error capture return to 0.
       ``axi_clk_out`` stops within 5 core cycles and restarts within 6
       core cycles after ``rst_n`` is first sampled high. ``CTRL``,
       ``FLUSH_TIMEOUT`` and the AXI slave keep their state, and a
       transfer in flight completes after the clock returns.
       ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are
       0 from the second ``clk`` edge after the last rising edge of
       ``axi_clk_out`` (the fifth or sixth edge that samples ``rst_n`` low,
       by the divider's phase) until the third edge that samples it high,
       two core cycles before the first rising edge of ``axi_clk_out``.
       They then show the slave's state again, so the master sees no
       change at any of its clock edges.
   * - ``s_axi_aresetn`` alone
     - 4 rising edges of ``axi_clk_out`` sampling it low, with ``rst_n``
       high
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are
       0 after the first AXI edge that samples it low, and a handshake at
       that edge is discarded. A transfer in flight is abandoned without a
       response, and a write counts as performed only if ``bvalid`` had
       risen. ``CTRL`` returns to 0, so intake stops, and
       ``FLUSH_TIMEOUT`` to 32. The seed, counters, ``STATUS`` and error
       capture are unchanged. The fragment, release and launch ports keep
       working. The slave's readies are 1, and it takes a transfer, from
       the first AXI edge after the first edge that samples
       ``s_axi_aresetn`` high.
   * - both
     - ``rst_n`` 160 edges, ``s_axi_aresetn`` released at least 4 AXI
       edges after ``rst_n``
     - the effects of both. ``s_axi_aresetn`` counts only AXI edges, which
       run only after the core reset. While ``s_axi_aresetn`` is low at the
       release of ``rst_n``, the AXI handshake outputs stay 0 until the first
       rising edge of ``axi_clk_out``, where the AXI reset takes effect.

At power-up the system asserts ``rst_n`` and ``s_axi_aresetn`` together,
with ``clk`` running, and keeps both low for at least 160 ``clk`` edges.
Every register is unknown until the reset has reached it. The fragment,
release and launch handshake outputs are 0 after the first edge that
samples ``rst_n`` low, and the AXI handshake outputs by the sixth. The
system then releases ``rst_n``, and releases ``s_axi_aresetn`` after at
least 4 rising edges of ``axi_clk_out``. The AXI master, clocked by
``axi_clk_out``, sees no edge until the core reset ends, and only 0 on the
slave's handshake outputs until ``s_axi_aresetn`` is released.
``s_axi_aresetn`` is synchronous to ``axi_clk_out`` and may change only
after its rising edges.

The system must finish or kill every launched warp and discard its
pending releases before it releases ``rst_n``. After a core reset no
release may be presented for a fragment launched before it. The first
``SEED`` write after a core reset answers SLVERR until ``QUIESCENT`` has
had its 16 cycles.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two fragments of one pixel on one lane, at any spacing
     - launched in arrival order. The second launches only after the
       first's release handshake. It is chained in the bank if it arrives
       before that release reaches the bank, and launches as a miss
       otherwise. The bypasses make both cases correct at every spacing.
   * - two lanes on one bank in one cycle
     - the crossbar picks one lane per bank per cycle, round robin. The
       other lane waits and its ``frag_ready`` may fall. Order between the
       two lanes is free.
   * - two releases on one bank in one cycle
     - port 0's release goes first unless port 1's lost a conflict in the
       cycle before. The loser waits one cycle and goes ahead of the next
       cycle's releases to that bank. The next release of its port waits
       one cycle behind it without that priority, as under Releases.
   * - lookups of more than four pixels on one set
     - four busy pixels fill the four ways. A lookup of a fifth pixel goes
       to the bank's retry queue and enters after a release frees a way
       in that set, behind older queued entries of the set.
   * - a lookup and a release of one pixel in flight together
     - the bank orders them by entry into T0, and a release enters first
       in the same cycle. If the release enters first the lookup finds the
       pixel free (or owned by the next chained fragment). Otherwise the
       lookup is chained and woken by that release. The bypasses give the
       same result at every spacing, and the ordering rules hold in every
       case.
   * - a retry and a new lookup in one cycle
     - the retry enters first. A new lookup to a set with queued entries,
       or whose key matches a queued or queue-bound lookup, joins the
       queue behind them.
   * - a release and a retry or new lookup in one cycle
     - the release enters first, and the lookup enters a later cycle.
   * - retry queue full (8 entries)
     - new lookups wait in the bank's input queue, its credits stop, and
       the lanes that target it stall. A partial warp moves (Warp launch).
   * - held buffer full
     - lookups wait in the input queue and the crossbar, and releases keep
       entering and freeing entries. A partial warp moves (Warp launch),
       with either value of ``FLUSH_EN``. No deadlock.
   * - ``SEED`` write while any pixel is busy
     - SLVERR, seed unchanged.
   * - ``SEED`` write after clearing ``INTAKE_EN`` while fragments are
       still travelling
     - SLVERR, seed unchanged, until the unit has been empty for 16
       consecutive core cycles (``QUIESCENT`` = 1).
   * - AXI write and read of one register in the same cycle
     - the write is performed first and the read returns the new value.
   * - ``CLEAR`` and a counted event in one core cycle
     - the counter reads 0 afterwards, the event is not counted.
   * - ``CLEAR`` and a new error in one core cycle
     - the error is neither counted nor captured, and ``ERROR`` reads 0
       afterwards.
   * - ``ERROR`` clear and a new error in one core cycle
     - the new error is captured and ``ERROR`` stays 1.
   * - ``CLEAR`` and the ``ERROR`` clear
     - they cannot meet in one core cycle, because the slave takes one
       write at a time and they sit at different addresses (``CTRL`` and
       ``STATUS``). Back to back, each acts at the edge of its own write by
       its own rule. An error between the two is captured in both orders,
       and ``ERROR`` reads 0 after both. The error stays counted when the
       ``ERROR`` clear comes second and is cleared from the count when
       ``CLEAR`` comes second.
   * - two errors less than 16 core cycles apart
     - either may be captured. Errors in one cycle are taken in the order
       wrong lane before dropped release, then lower lane first.
   * - release of a pixel that is not busy
     - dropped, ``CNT_DROPPED`` rises by one, and the release is captured
       as an error (kind 2) if ``ERROR`` is 0.
   * - fragment on the wrong lane
     - ``CNT_LANE_ERRORS`` rises by one and it is captured as an error
       (kind 1) if ``ERROR`` is 0. It is processed normally on the lane it
       came in on.
   * - ``launch_ready`` low
     - the offered warp stays unchanged, releases are still taken, and
       intake stops once the held buffers are full.
   * - a full warp (its 32nd lane written before e) and the flush timer
       in one cycle
     - the full warp moves, the timer restarts with the next warp. A 32nd
       lane written at e, the flush edge under Warp launch, starts the next
       warp, and the 31 lanes move at e.
   * - a transfer at the edge that first samples a reset low
     - a fragment or release taken at that edge is discarded by the core
       reset, and an AXI handshake at that edge is discarded by the AXI
       reset.

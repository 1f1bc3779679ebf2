=====================
Design review
=====================

The plan was reviewed before design work by working concrete cases through
it. Rows 1 to 13 are the findings of that review. Rows 14 to 19 were found
afterwards by reading the plan, and row 20 by the ordering models. Rows 21
and 22 were found after the RTL freeze, during closure, and changed the
RTL. Rows 23 to 29 come from the review of revision 2, the functional ECO on
the routed top of release 1.0: rows 23 to 27 were found before the change was
made, and rows 28 and 29 while it was made. Rows 30 to 34 come from the review
of the change plan for release 1.2, a new layout of the top with the same
function. That plan was read against the requirements, the plan and the
released design before the work began. Rows 35 to 38 come from the same
kind of review of the change plan for release 1.3, which adds spare cells,
and row 39 from a reading of what release 1.2 landed. Rows 40 to 45 come from
the review of the change plan for revision 3 (release 1.4), the metal-only fix
with spare cells on the routed top of release 1.3, and rows 46 and 47 from a
reading of what release 1.3 landed. Rows 49 to 53 come from the review of the
change plan for release 1.5, which adds a 1 GHz speed grade of both levels,
and rows 48, 54 and 55 from a reading of what release 1.4 landed. Rows 56
to 58 are faults found by testing release 1.5 at its ports, which changed
the RTL, and rows 59 to 64 come from the review of the plan's changes for
them. Every row
changed the specification, the ECO or the plan as given, or asked for a run
record, and names the testbench run (``+test=NAME``), model, check or run
record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Each launched fragment holds its pixel until its release and at most
       two releases enter per cycle, so at four per cycle the tables fill
       in 2,000 to 3,000 cycles and the rate falls to two.
     - high
     - No fix, the bound is structural. The specification states it and a
       1,024-cycle window after a 64-cycle warm-up, with a fixed 32-cycle
       release round trip.
     - ``+test=workload``
   * - 2
     - With retries ahead of new lookups, one queued lookup is retried
       every cycle and blocks its bank. A same-pixel lookup admitted while
       an earlier one is bound for the queue overtakes it.
     - high
     - Fixed. An entry is retried only after a release clears a way in
       its set. New lookups matching a queued or queue-bound key, or to a
       set with queued entries, join the queue.
     - pipeline model, ``+test=overlap``, ``+test=full_tables``
   * - 3
     - A lookup that hits with an empty free list stalls the pipeline, the
       release that would free an entry cannot enter, and the bank
       deadlocks.
     - high
     - Fixed. A lookup enters T0 only with a reserved held entry, so a full
       buffer holds lookups back while releases enter.
     - pipeline model (deadlock), ``+test=full_tables``,
       ``+test=launch_stall``
   * - 4
     - A one-deep set bypass lets two lookups of a pixel both miss when a
       T2 write and a T0 read meet on one edge. A pop during an append
       reads the old link and loses the appended fragment.
     - high
     - Fixed. Two-deep set bypass and a link-table bypass from T2.
     - pipeline model, ``+test=overlap`` (spacings 1 to 4)
   * - 5
     - The first hash put an aligned 32 x 32 patch on 128 (bank, set)
       pairs, eight pixels per four-way set.
     - medium
     - Fixed. The low five bits of x and y map one to one onto the index,
       so the patch fills each pair once.
     - model tests (an aligned patch fills every pair once),
       ``+test=workload``
   * - 6
     - In the scan modes the control registers, on the divided AXI clock,
       get no clock or half of ``scan_clk0``.
     - high
     - Fixed. A mux after the divider gives ``scan_clk0`` in the scan
       modes, and the divider and control registers are on group 0 chains.
     - ``+test=shift``, sign-off slack in shift and capture
   * - 7
     - ``scan_en`` fixed by case analysis in every mode leaves the
       shift-to-capture change untimed, and a late change reaches groups 2
       and 3 before their last shift edge.
     - medium
     - Fixed. ``scan_en`` is timed in shift against ``scan_clk3`` and
       changes only while all scan clocks are low.
     - ``+test=shift``, sign-off slack in shift
   * - 8
     - The AXI divider is unknown without reset, circular if reset by the
       AXI reset, and with both resets released together the control
       logic never sees a reset edge.
     - medium
     - Fixed. The core reset clears the divider and freezes the control
       logic. The AXI reset lasts 4 AXI edges with the core running and
       ends at least 4 AXI edges after the core reset.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``,
       four-state reset simulation
   * - 9
     - Unpadded taps leave intake and launch registers 200 to 250 ps apart,
       over the 100 ps skew, and hold into western partitions fails at FF.
     - high
     - Fixed. Every tap, top registers included, is padded to the east
       cap corners, about 500 ps at SS. The AXI divider's tap in ``func``
       is the one exception (row 22).
     - flat clock measurement (``make checks-clocks``) and flat timing
       (``make checks-flat-timing``) at SS and FF
   * - 10
     - At about 2.6 W/mm2 and 70.7 um between a rail's bumps, narrow M8
       and M9 straps drop about 4%, over the 2.4% at workload power.
     - high
     - Fixed. Split 2.0% top and 0.4% partition, M8 and M9 straps over
       about half of each layer, first grid checked before placement.
     - sign-off IR in the functional peak and shift workloads at both
       levels, record of the first power grid
   * - 11
     - A merge width of 3 or 2 gives a warp every 10.7 or 16 cycles and
       cannot carry four fragments per cycle.
     - high
     - Fixed. The width is at least 4 (see row 19).
     - ``+test=workload``
   * - 12
     - About 860 long signals cross the spine's busiest cut, and 30 um
       give about 750 usable tracks.
     - medium
     - Fixed. The spine is planned at about 40 um and set at global route.
     - global-route overflow, records of the spine height and of the
       top's routing
   * - 13
     - The kit's SRAM models OR new data into old, so a busy bit never
       clears in netlist simulation, and the two-port model has
       single-port pins.
     - medium
     - Fixed. Each wrapper's macro has its own behavioural model with the
       LEF's pins.
     - every testbench run on RTL and netlist, sign-off ``macros`` and
       ``gatesim`` checks
   * - 14
     - Two queued entries of one set retried together let a later fragment
       of pixel P take a freed way while the earlier one of P is still in
       flight, so it launches first.
     - high
     - Fixed. Only the oldest queued entry of a set is retried, and the
       next entry of the set enters T0 only after that retry succeeds at
       T2.
     - ``+test=overlap``, ``+test=full_tables``, pipeline model
   * - 15
     - An AXI reset alone would reset the hash seed while pixels are busy,
       and their later fragments would go to another bank.
     - high
     - Fixed. The seed is a core register that ``s_axi_aresetn`` never
       touches.
     - ``+test=reset_axi``, ``+test=seed``
   * - 16
     - Scan capture with a tester clock per group holds only if the four
       tester channels match within 8 ps.
     - medium
     - Fixed. In capture every group mux takes ``scan_clk0``.
     - ``+test=shift``, sign-off slack in capture
   * - 17
     - The seed write guard looks at idle banks only and misses fragments
       still travelling from the intake to the banks.
     - high
     - Fixed. Quiescence covers intake, crossbar, router, banks, gather
       and repacker for 16 consecutive cycles.
     - ``+test=seed``
   * - 18
     - A release from before a core reset can free a pixel that is busy
       again with a new fragment.
     - high
     - Fixed by an interface rule. The system discards releases from
       before a core reset, and the testbench's shader model keeps the
       rule and asserts it.
     - ``+test=reset_core``
   * - 19
     - A merge width of 5 or 6 cannot meet interval x width <= 32, because
       intake carries at most 4 per cycle and the interval stays at 8
       cycles or more.
     - high
     - Fixed. ``MERGE_WIDTH`` is 4 and the cell estimate is corrected
       instead.
     - ``+test=workload``
   * - 20
     - Found by the pipeline model. If admission counts only the queued
       entries, two lookups of a set that a release has just opened are
       both admitted while the queue holds one entry, both can turn out
       queue-bound, and the queue overflows.
     - high
     - Fixed. A lookup enters T0 only while the queued entries and the
       lookups in T0 to T2 together fit in the queue.
     - pipeline model, ``+test=full_tables``
   * - 21
     - The divider stops the AXI clock through a core reset, so the AXI
       handshake outputs stayed unknown at power-up until about five core
       cycles after ``rst_n`` rose, and with both resets the master's first
       AXI edge could see the slave's power-up state.
     - high
     - Fixed in the RTL. A core-clock register, the AXI port enable, holds
       the five outputs at 0 from the second ``clk`` edge after the last
       rising edge of ``axi_clk_out`` (the fifth or sixth edge that samples
       ``rst_n`` low). It loads only on edges that no AXI rising edge
       follows one core cycle later, and with ``s_axi_aresetn`` low it
       rises at the first AXI edge. The constraints give its multicycle
       path that argument.
     - the port checks of every testbench run (``+test=reset_core``,
       ``+test=reset_both``, ``+test=shift``), four-state reset simulation
       (``make checks-reset``) with its assertion on the enable
   * - 22
     - In the scan modes the AXI divider, a plain scan register of group 0,
       still sat on its early ``func`` tap, and group 0's skew in shift was
       237.1 ps at SS against 100 ps.
     - high
     - Fixed in the RTL and layout. The divider takes its clock through a
       mux of its own, fed from the early tap in ``func`` and from a padded
       tap in the scan modes. No function change.
     - flat clock measurement (``make checks-clocks``), run r4 in the
       record of the skew within shift group 0 (26.7 ps at SS, 27.2 ps at
       FF)
   * - 23
     - The router rips up neighbouring nets and clock-trunk wires around an
       ECO's new cells, so a bound on the rerouted nets taken from the cone
       count fails, and hold can move far from the patch.
     - medium
     - The ECO times the whole die in func, shift and capture at both
       corners after the patch is routed, and pads every end under the
       flow's 10 ps hold margin. The bound on rerouted nets comes from the
       first ECO run's measured figure.
     - revision 2 run record, ``goals`` of the revision's sign-off at tag
       ``v1.1``
   * - 24
     - If ``CLEAR`` re-armed capture in its own cycle but, as the counters
       do, dropped that cycle's events, an error in that cycle would leave
       ``ERROR`` set with every counter at 0.
     - medium
     - Fixed in the specification and the RTL. The pass starts at one
       boundary: an error in the clear's own core cycle is neither counted
       nor captured, and capture is armed from the next cycle.
     - ``+test=errors``, the cases with an error in the clear's cycle and
       in the next
   * - 25
     - ``CLEAR`` and the write-1-to-clear of ``STATUS`` cannot meet in one
       cycle, because the slave takes one write at a time at different
       addresses, so a test of their meeting could not fail.
     - low
     - The interface specification says so and gives the outcome of the two
       writes back to back.
     - ``+test=errors``, the back-to-back case
   * - 26
     - A resized cell that keeps its place is not reported by the frozen
       placement check, so naming it under ``except`` fails as a name that
       matches nothing.
     - low
     - The except list is generated from the cells that the ECO removed,
       and the final stage stops when a build removed others. The ECO
       resizes no cell of the release.
     - the revision's ``frozen`` check and ``make r2-final`` at tag
       ``v1.1``
   * - 27
     - Revision 2 had no shift-workload power and IR run, though the
       hand-off carries the IR results of both workloads.
     - medium
     - ``make signoff`` runs the revision's shift workload with each
       partition at its own shift power, and ``make handoff`` collects it.
     - ``make signoff`` and the hand-off manifest at tag ``v1.1``
   * - 28
     - Synthesis names a register after its RTL name and its flop kind,
       which holds the reset value, so the five registers whose reset value
       changes (``ctrl_flush_timeout[5]``, ``ctrl_flush_timeout[6]``,
       ``flush_timeout[5]``, ``flush_timeout[6]``,
       ``flush_timeout_less_one[5]``) are named differently in the revised
       netlist and the routed top.
     - medium
     - The ECO finds registers by their RTL name, and the routed top keeps
       the release's instance names. The equivalence check of the revision
       pairs them by behaviour.
     - ``equiv`` and ``frozen`` of the revision's sign-off at tag ``v1.1``
   * - 29
     - Cone gates wired straight to a register output or an input port
       loaded the reset register ``core_rst_n`` and the buffer behind
       ``s_axi_aresetn``. Setup to the AXI port enable fell to -17.5 ps,
       and the repair resized ``core_rst_n`` and moved it by a row, which
       changes the clock tree's sinks.
     - high
     - Fixed in the ECO. A leaf is taken from the copy in its buffer tree
       nearest to the new cell, and registers, clock gates and clock cells
       are kept from every repair.
     - revision 2 run record, ``clock_tree`` of the revision's ``frozen``
       check at tag ``v1.1``
   * - 30
     - The first plan blamed the separate clock trunks of the stagger groups
       and expected one shared trunk to free the partitions' ports. Traced
       to the pins they feed, the hold buffers of release 1.1's final
       netlist are 6,384 on scan links of the top's chains (4,162 of 9,570
       links), about 2,450 on data inputs of top registers driven by top
       logic and about 1,700 on paths from input ports and the partitions'
       scan ports. Almost none feeds a functional partition pin, and a goal
       built on the trunk change could not be met.
     - high
     - Fixed in the plan, which targets the classes found. The top's chains
       are restitched by leaf clock net after the clock tree, group 0's
       padding is shared ahead of its splits, the hold margin is derived,
       and the goals are set per class from the trace.
     - the final netlist's cell count by class (``make checks-cells``,
       ``scripts/cell_count.py``), the run record of the hold recovery,
       the goals of the top's sign-off configuration
   * - 31
     - Feeding both clock muxes of groups 1 to 3 from group 0's clock would
       put one mux after the tap in ``func`` and two in capture, about 25 ps
       at SS and 12 ps at FF. With the padding set in ``func``, the 732
       partition inputs and 96 chain inputs of columns 1 to 3 would be
       clocked that much later in capture. Release 1.0 once failed hold
       there by 22.6 ps for the same reason.
     - high
     - The mux change was dropped. No hold buffer feeds a functional
       partition pin, and the change had nothing to recover. The clock
       muxes and their RTL stay as released.
     - capture hold at FF in sign-off (``slack``, hold, capture, FF) and in
       flat timing (``make checks-flat-timing``)
   * - 32
     - With revision 2's patches applied in ``rtl/`` and ``tb/``, the patch
       step of the ECO flow fails, and release 1.0 rebuilt on main would
       carry revision 2's function.
     - medium
     - Fixed. Main no longer rebuilds release 1.0 or its ECO. Both releases
       are rebuilt from their tags, and the README describes how.
     - ``make signoff`` from a clean checkout of the release 1.2 commit,
       the README's section on rebuilding releases 1.0 and 1.1
   * - 33
     - Release 1.1 measured 208.42 mW in the functional peak workload, and a
       power goal of 208.4 mW would fail on the unchanged design.
     - low
     - Fixed. The bound is 208.42 mW.
     - the ``power_mw`` goal in ``signoff/goby_olu.toml``
   * - 34
     - Setup and hold goals of +40 ps and +5 ps lay below release 1.1's
       +85.2 ps and +10.5 ps, and the area goal left about 25 um2 of room.
       The release could have traded timing margin for area without notice,
       or missed the area goal on noise.
     - medium
     - Fixed. Setup is at least +50 ps, which keeps the partition's +49 ps
       as the block's limiting figure. Hold is at least +5 ps, and the
       flow's hold margins are derived from the measured gap between the
       flow's timing and sign-off's at FF. Area is at most 6,900 um2.
     - the goals in ``signoff/goby_olu.toml``, each with its reason, and
       the before-and-after table of the run record of the hold recovery
   * - 35
     - A spare ``SDFHx1`` with its clock tied reads as a register without a
       clock in flat timing, so the clock measurement would fail in every
       mode and corner, and the partition's placement check and both chain
       checks fail on it too. A clock pin on a leaf net can't be chosen
       before the tree exists, and a ``dont_touch`` flop stops the tree
       builder.
     - high
     - Fixed. The clock stays tied and the flop carries no ``dont_touch``.
       The spares are made after the chains are stitched, and every project
       script that reads registers sets aside exactly the ``spare_``
       registers and fails unless there is one per island.
     - ``make checks`` on the release build, and the same scripts failing on
       a netlist with one spare flop removed (``make
       checks-spare-flop-removed``)
   * - 36
     - Islands at the trunk stations and between them stand about 50 um
       apart, so a cell on the outer edge of a spine half is about 33 um from
       an island, and port buffers over the channels (``s_axi_aresetn``'s,
       about 100 um from the spine) are out of reach. A channel row, 5.6 um
       between halos, is narrower than an island.
     - high
     - Fixed by a cover rule checked before global placement, with the plan
       derived from the floorplan's regions. Channel islands take two rows.
       Two islands in each channel half, as first planned, cover about
       89 um of the channel's 99 um, and the spine can't reach the rest of
       the mouth, so each half takes three: 60 islands at the top.
     - the cover check in the placement stage, and ``make checks-spares`` on
       the final DEF, which fails above 25 um
   * - 37
     - In the partition the macros are flush with the pin edge, and a port
       register at about (16.3, 98.5) um would lie about 35 um from an
       island below the macros.
     - medium
     - Fixed. One island in each of the two channels between the macros,
       19 um below the pin edge, and a 3 by 3 grid below the macros.
     - the cover check in the placement stage, and ``make checks-spares`` on
       the partition's final DEF
   * - 38
     - Lesser points of the same review: an island had no tie-high cell, the
       reach rule did not say which cells it counts, islands could push the
       top's trunk buffers and taps or the partition's SRAM clock buffers
       aside, a partition hold goal of +5 ps gave away 7.9 ps, and the power
       goal leaves 1.09 mW for nine new layouts.
     - low
     - Fixed. Each island has a ``TIEHIx1``. Taps, end caps, fill and spares
       are not counted. Trunk, tap and SRAM clock buffers are checked against
       the islands when they are placed. The partition's hold goal is
       +10 ps. The spares may add leakage only.
     - the spare group in ``make checks-spares``, the clearance checks in the
       clock tree stage, the goals in ``signoff/olu_bank.toml`` and
       ``signoff/goby_olu.toml``
   * - 39
     - Sign-off has no crosstalk or noise analysis, and release 1.2 turned off
       the layout tool's repairs against switching neighbours on nets over
       and into the partitions. The README listed this under observations
       on the tools, not among what is open.
     - medium
     - Not analysed, and now listed as open in the README and the
       integration notes, with the final layout's wiring over the
       partitions as figures. No crosstalk checker of the project's own is
       written.
     - ``make checks-over-partition-wires`` on the final top
   * - 40
     - Taken from the ``s_axi_aresetn`` port net, the AXI reset of the new
       terms opens a new short path from an input port to both changed D
       pins, through two or three x1 spare gates of 10 to 23 ps each at FF.
       In the scan modes the path needs about 30 to 40 ps of hold at FF,
       where release 1.3 keeps 5.2 ps above the goal and no cell can be
       added. Revision 2's tap on the same net cost 106 ps of setup to
       ``axi_ports_enable``.
     - high
     - Fixed in the plan. The terms are ANDed with a net that already
       carries the reset behind the port path's hold buffer: the D inputs of
       ``read_data_valid`` and ``write_response_valid``, which equal the
       reset whenever ``read_go`` or ``write_go`` is 1, or a buffered copy
       of the reset behind ``hold13444``, which the fix uses. The new hold
       paths keep 35.8 and 41.7 ps at FF in the scan modes.
     - hold at FF in ``func``, ``shift`` and ``capture`` in revision 3's
       sign-off (``signoff/goby_olu_r3.toml``), and the flat hold check on
       revision 3
   * - 41
     - The project's spare check fails on every spare pin that the fix
       uses, and the hand-off would ship release 1.3's spare table with the
       used spares listed as free.
     - medium
     - Fixed. The ECO lists the spare pins that it rewires, and the check
       accepts exactly those. The spare table gains a column for used
       spares and each island's free count, and the hand-off's tables come
       from revision 3's build.
     - ``make checks-revision3``, and ``make checks-spares-broken``, which
       fails on a copy with a rewire that is not listed
   * - 42
     - The spares and their tie nets carry ``dont_touch``, so the database
       refuses the first reconnection.
     - medium
     - Fixed in the ECO. ``dont_touch`` is cleared on exactly the cells and
       tie nets used, they are rewired, and it is set again. No repair runs
       in between, and the items are counted afterwards.
     - the ECO stage of revision 3 and its count, revision 3 run record
   * - 43
     - Routing the changed nets on a routed database, the router moves
       neighbouring nets and clock trunk wires. The spine islands near
       ``olu_csr`` lie under group 0's trunk, and the frozen ``clock_tree``
       item compares cells, places and sinks, not wires, so a moved trunk
       wire would pass it.
     - high
     - Fixed in the ECO. The wiring of every other net is held. The changed
       nets are routed in a separate session read from the DEF, with the
       held nets as special wires, and spliced back. ``nets_rerouted`` is
       bounded at the number of changed nets.
     - the ``nets_rerouted`` goal of ``signoff/goby_olu_r3.toml``, the flat
       clock measurement (``make checks-clocks``) and the check of the
       timing views on revision 3
   * - 44
     - The timing plan timed the wrong paths against a figure that does not
       apply. ``s_axi_rdata[0]`` has core-clock sources (``seed[0]``,
       ``QUIESCENT``, the error fields and bit 0 of every counter), timed at
       one core period of 1.111 ns into the AXI clock. The spares that the
       fix needs are x1 and cost about 80 to 100 ps a connection at SS, not
       the 47 ps of an ``INVx2``, and a tapped flop's clock-to-output rises.
     - high
     - Fixed in the plan. Every path through the two D pins and every net
       that gains a load is timed in every mode at both corners before the
       islands are chosen, and the routed delays are recorded. The reach
       derivation in the specification now covers the x1 gates, the slow
       edge at the flop and the tapped source.
     - setup of revision 3's sign-off in every mode at SS with its +50 ps
       goal, and the table of connections in the revision 3 run record
   * - 45
     - Lesser points of the same review. The plan did not name the two D
       pins as the only pins outside the spares that change nets, and
       revision 2's procedure, which it followed, removed fill and inserted
       it again. The reach rule bounds the distance to the nearest island,
       not to the island a fix uses. The interface specification and the
       testbench's OKAY checks change with the patch. The hold counts, the
       ``signoff.csv`` rows and the hand-off must come from revision 3's
       build.
     - low
     - Fixed. The specification names the two D pins and keeps fill as it
       is, the run record gives the longest connection, the interface
       specification gives the responses of both revisions, the testbench
       patch changes its checks, and counts, rows and hand-off are taken
       from revision 3's build.
     - the ``cells_*`` goals and ``frozen`` check of
       ``signoff/goby_olu_r3.toml``, ``make r3-bench-cross``, ``make
       checks-revision3``, revision 3 run record
   * - 46
     - Flat setup in ``func`` fell 19 ps from release 1.2 to release 1.3
       (+72.0 to +52.9 ps) with no recorded cause, on a path inside a
       partition where the flat check reads about 14 ps less than the
       partition alone.
     - medium
     - No change to the design. The path and its clocks are the same in
       both runs, and the top adds nothing to it. The gap is extraction: the
       flow's partition SPEF holds 11% more wire capacitance than sign-off's
       own, which costs 13.6 ps on the data path. The partition's sign-off
       figure holds for the chip on paths inside it, and the flat figure is a
       pessimistic bound. The 19 ps between releases is the new partition
       layout's tag path (a hold buffer and two RVT cells on it).
     - the flat setup run record
   * - 47
     - The top's scan-enable tree grew from 439 cells in release 1.2 to 692
       in release 1.3.
     - low
     - No change to the design. The repair after the clock tree rebuilt the
       tree to meet its margin from a worse start (shift +18.5 ps at the
       partitions' ``scan_en``, with a heavier pin in release 1.3's view), at
       34 um2 and leakage only. The link to the spare islands fixed before
       placement is reasoned, not measured.
     - the scan-enable tree run record, and the cell count by class
       (``make checks-cells``)
   * - 48
     - The flat timing and clock checks timed both levels with the layout
       flow's SPEF. The layout tool's extractor reads 11% more wire
       capacitance than sign-off's on the partition and 8.7% more on the
       top, from the same layout and rules, so the flat ``func`` setup at SS
       read +52.9 ps where the partition's own sign-off reads +67.1 ps.
     - medium
     - Fixed in the checks. They read each level's sign-off SPEF at each
       corner, fail when it is missing or was extracted from another
       layout, and print the flow's figure beside it. No option of the
       layout tool's extractor correlates net by net, so the 1 GHz grade's
       flow takes none. Release 1.4's flat figures are now +67.1 ps of
       ``func`` setup at SS and +10.2 ps of hold at FF.
     - ``make checks-flat-timing``, ``make checks-clocks`` and the
       extraction gap run record
   * - 49
     - The grade's flow runs the released stages. A change to any file
       that the 900 MHz flow reads would move release 1.4's databases, and
       every sign-off would still pass, since each run reads the rebuild
       itself.
     - high
     - Fixed for release 1.5, whose ``make signoff`` compared the 900 MHz
       rebuild with release run 9's SHA-256 digests of the final DEF and
       netlist of ``olu_bank``, ``goby_olu`` and ``goby_olu_r3``. The port
       mends of rows 56 to 58 change the RTL of both levels, so both grades
       are laid out again from one RTL and the comparison is no longer
       made. It runs at ``d14ba5f``.
     - the run record 900 MHz digests, with its failing run on a copy whose
       hold buffer ``hold11768`` was moved by one site (at ``d14ba5f``)
   * - 50
     - Release 1.4 at 1.000 ns was estimated to miss setup by 40.7 ps on
       the partition's tag write path and by 26.4 ps at ``t2_base``. A
       register moved to close them would land in the tag pipeline whose
       bypass and admission rules the pipeline model settled, and would
       change the chain lengths.
     - high
     - No change needed. The grade closed in layout with revision 3's RTL
       as patched, so no register moves and no patch of the grade exists,
       and the pipeline model and collision cases are not called for. The
       rule stands for any later patch: the pipeline model first, the
       collision cases in a grade testbench patch, and the chain lengths
       stated.
     - the ``rtl`` and ``equiv`` checks of the grade's sign-off against
       revision 3's RTL, and the grade's testbench runs
   * - 51
     - The released power configurations run the workload at the
       testbench's 900 MHz clock with the SRAMs at 3 mW, so the grade's
       power and IR drop would be measured at 900 MHz.
     - high
     - Fixed. The grade's power configurations
       (``signoff/olu_bank_1ghz.power_peak.toml``,
       ``signoff/goby_olu_1ghz.power_peak.toml``) run the workload with
       ``+period_ns=1.0``, and the SRAMs take 3.33 mW each, the 900 MHz
       energy per cycle. The bench log carries the period.
     - the grade's power and IR checks, with the power check's
       ``period/clk`` item, which reports that the workload runs ``clk`` at
       1 ns
   * - 52
     - The 25 um reach bounds a spare connection's wire, not its delay. On
       release 1.4's routed fix a connection cost 16 to 76 ps at SS, so
       near the grade's worst paths a fix through a spare may find no
       slack.
     - medium
     - No change to the islands. A metal-only fix on the grade needs about
       60 ps of setup slack through an ``INVx2`` and 100 ps through the x1
       gates, and the grade's spare record states the share of endpoints
       that keep it. The partition's power recovery works only on paths
       with more than 100 ps of setup slack.
     - the run record Setup slack for metal-only fixes on the 1 GHz grade
   * - 53
     - At 1.000 ns the AXI ports lose 215.6 ps, 222.2 ps of AXI period less
       6.6 ps of uncertainty, and the path from ``s_axi_aresetn`` to
       ``axi_ports_enable`` falls to about 72 ps. Sign-off's port-skew
       bound, a share of the period, tightens to 50 ps. Two more levels
       lengthen CI.
     - medium
     - No change to the budgets. The AXI master runs on ``axi_clk_out`` at
       500 MHz with the released 1,100 ps, and the grade's sign-off times
       the AXI paths and the port skew at the grade's period. CI runs the
       grade's levels through the lock, design and bench checks and the
       early check only.
     - the slack and port-skew items of the grade's sign-off
       (``signoff/goby_olu_1ghz.toml``), and CI
       (``--only lock,design,bench`` and ``--early`` on both grade levels)
   * - 54
     - On the synthesis netlist from a random start, revision 3's
       testbench fails three reset checks in the simulator on six of eight
       seeds and passes in Verilator. The testbench raises ``clk`` in its
       first time step, where IEEE 1800 leaves the order of processes
       open, so whether the testbench and the netlist count that edge
       depends on the tool.
     - medium
     - Open. The fix is a first rise of ``clk`` after the low half period,
       in the clock process of both testbenches, and copies with it passed
       in both simulators. The testbench files are locked, so the change
       is listed as open, and the netlist runs stay in Verilator, whose
       pass checks the first reset one edge loosely on part of the seeds.
     - the run record Netlist runs in two simulators
   * - 55
     - Revision 3 moves 63 arcs of the slow timing view by more than
       0.5 ps, all at AXI ports. The integration notes gave a cause for the
       reset's arcs only, not for the 12.4 ps of ``s_axi_rdata[4]`` or the
       rest.
     - low
     - No change. All but one trace to eight of the 18 rerouted nets,
       whose new wires couple to nets that kept theirs, and to two reset
       copies that carry more load. The one changed cell on an arc's path
       is the new AO22 on the reset's way into ``s_axi_rdata[0]``. The
       0.04 fF drop on ``s_axi_rresp[1]``'s net was not traced to a
       cause.
     - the run record Timing-view arcs of revision 3
   * - 56
     - Whole quads walking tile column 1 and then 2 of tile row 0 take 513
       cycles for 2,048 fragments, and the window reads 3.996 fragments per
       cycle where it holds such a boundary. At a boundary from an odd tile
       column to the next, consecutive quads map to the same four banks,
       whose lookups then come on consecutive cycles. The credit loop of
       column 3 is 6 cycles, a release entering first lengthens it, and 4
       credits run out.
     - high
     - Fixed. Seven lookup credits and a seven-entry lookup input queue, so
       that a bank of column 3 takes a lookup in every cycle with one
       release entering in the run. The specification derives the figure
       and why an eighth would push the bank's chains over 250 flops.
     - ``+test=overlap``: the two-tile walks across tile columns 1 to 2 and
       3 to 4 at every row phase, the window started at tile column 61,
       and a run of consecutive lookups to ``u_bank6`` with one release
       entering
   * - 57
     - With ``FLUSH_EN`` 0, four lanes each sending 300 fragments of one
       pixel of a quad stop the unit for good after 1,056 fragments. The
       partial warp holds the four first fragments, every later one is
       chained until the held buffers fill, and nothing reaches the
       assembly buffer until the partial warp's own fragments are
       released.
     - high
     - Fixed. A bank that cannot take the oldest lookup of its input
       queue, for want of a held entry or retry queue room, raises
       ``stat_full``, and the repacker then moves a partial warp with
       either value of ``FLUSH_EN``. The interface specification states
       the rule under Warp launch.
     - ``+test=flush``: the FLUSH_EN 0 stream
   * - 58
     - A read of ``CNT_RELEASES`` while releases arrive at two per cycle
       returns the count after the core edge that raises the AXI edge (25)
       where the hardware returns the count before it (23). In a
       simulation without delays the divided AXI clock clocks the AXI
       registers after the core registers of the same edge have changed.
     - medium
     - Fixed. Every core value that the AXI side samples comes from a core
       register that loads at every core edge that does not raise the AXI
       clock and holds across the one that does. The interface
       specification states the edge and the counters' k - 3.
     - ``+test=seed``: counter reads while they change every cycle, and
       ``SEED`` writes and ``STATUS`` reads at each edge around the rise of
       ``QUIESCENT`` after a release (r + 24) and after the ``INTAKE_EN``
       clear (c + 17)
   * - 59
     - The rule "the read's rvalid rises no earlier than the write's
       bvalid" allows both at one AXI edge, where the read would take the
       values from before the write has acted.
     - low
     - Stated as the RTL does it: the read's ``rvalid`` rises at least one
       AXI edge after the write's ``bvalid``, and a ``SEED`` write changes
       the seed at edge c, as ``CLEAR`` acts.
     - no test of its own. The ``errors`` run's reads after ``CLEAR`` and
       the ``seed`` run's read-back take the same path
   * - 60
     - The plan did not say what the sample registers of row 58 load in a
       core reset. If they held, a ``SEED`` write frozen by the reset would
       be decided on the quiescence from before it.
     - medium
     - No RTL change. No core edge of a core reset raises the AXI clock,
       so while a transfer waits the samples load at every edge of the
       reset and hold the reset values. The specification says so.
     - ``+test=reset_core`` and ``+test=reset_both``, which reset in each
       cycle of a transfer
   * - 61
     - The partial warp's move of row 57 follows the bank's wait as a
       level. If the wait ends before the launch register frees, the warp
       stays, and since the interface gives no time at which held entries
       free, the warp cuts while a bank waits cannot be predicted at the
       ports.
     - medium
     - The interface specification states the move as a level, a lane
       written at the move edge starting the next warp, and leaves the cuts
       unspecified while a bank waits. Conservation and the ordering rules
       hold.
     - ``+test=flush`` and ``+test=full_tables``, which check conservation
       and order with full held buffers and retry queues
   * - 62
     - The response of a ``SEED`` write near a fall of ``QUIESCENT`` could
       not be worked out from the interface specification, which gave only
       its rise.
     - medium
     - The interface specification gives the fall: 0 from edge h + 2 after
       a release handshake at edge h.
     - ``+test=seed``: ``STATUS`` reads and ``SEED`` writes at each AXI
       phase around h + 2 after a release at edge h
   * - 63
     - The scan section still gave the first synthesis's 3,734 flops per
       bank and chains of 233 or 234, against which an eighth queue slot
       would have fitted.
     - medium
     - The section gives the flops and chain lengths of the seven-slot
       layouts, 3,969 per bank in chains of 248 or 249 and 9,614 in the top
       in chains of 234 or 235, and the 31 flops a bank has left.
     - the stitch reports of both levels' flows and ``make checks-chains``
   * - 64
     - The wake credits were sized for a wake every second cycle, but at a
       tile-column boundary a bank's misses also come on consecutive
       cycles.
     - low
     - The specification says that a miss without a wake credit goes
       through the held buffer, which costs it latency and not intake.
     - ``+test=overlap``: the two-tile walks take 512 cycles

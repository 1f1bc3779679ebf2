# Goby-OLU

Goby-OLU is a GPU raster-order pixel ordering and warp repack unit. It takes four 64-bit fragments per cycle
from the rasterizer, keeps the fragments of each pixel in arrival order behind a per-pixel busy bit and chain,
and packs the fragments that are free to run into 32-lane warps on a valid/ready launch port. Shader releases
arrive at two per cycle and wake the next fragment of a pixel. The unit is built in ASAP7 as a top level
(`goby_olu`) and eight hardened pending-table partitions (`olu_bank`), each with two 128x64 two-port tag SRAMs and
one 256x64 held-fragment SRAM, in two speed grades of one abstract: 900 MHz and, for the GPU's faster bin, 1 GHz.
Control is an AXI4-Lite slave at half the core clock (450 or 500 MHz), divided from the core clock and forwarded
on `axi_clk_out`. The specification, the interface specification (ports and registers), the
design review table and the integration notes are in `doc/`.

![Routed top: two rows of four partitions on either side of the spine, east cap on the right](runs/goby_olu/routed.png)

![Spare islands of the top (red) with their 25 um reach (green) over the partitions (blue)](runs/goby_olu/spares.png)

## Releases

Release 1.5 is release 1.4 and a 1 GHz speed grade of both levels with release 1.4's function, laid out anew
for a 1.000 ns core period (`olu_bank_1ghz`, `goby_olu_1ghz`; specification, section Release 1.5). The grade is a
drop-in: outlines, pins, scan ports, chains and stagger groups are release 1.4's, and both abstracts compare
equal to release 1.4's. It closed by layout alone, with no RTL change, and its figures below come from one
`make signoff` and one `make handoff` from a clean checkout of `d14ba5f`, tagged `v1.5`, with an empty
build folder and the specification's locked files beside it (release run 10, 174 and 4.5
minutes). That run also rebuilt and signed off release 1.3 and revision 3 with release run
9's figures, and their final DEFs and netlists equal release run 9's SHA-256 digests (`flow/release14.sha256`),
which `make signoff` checks. Release 1.4 at 900 MHz stays as released: no file that its flow reads changed. Later
commits change only documents, run records, the run tables and the report excerpts.

![Routed top of the 1 GHz grade](runs/goby_olu_1ghz/routed.png)

Release 1.4 is commit `6ef94eb`, tagged `v1.4`. It is revision 3 of the top, a fix made in metal only on
release 1.3's routed top with its spare cells: `ID` reads `32'h4F4C_0003`, and a write to a read-only register
answers SLVERR and changes nothing. Six spares of two islands next to the AXI slave were rewired and the 18
changed nets routed with every other net's wiring held, so every cell, the fill, the pins, the outline and the
partition are release 1.3's. The specification's section Revision 3 gives the rules, the interface
specification the responses of both revisions, and the run record is `runs/goby_olu/eco_revision3.rst`.
Release 1.4's figures come from one `make signoff` and one `make handoff` from a clean checkout of
`6ef94eb` with an empty build folder and the specification's locked files beside it (release run 9,
142 and 3 minutes). `make signoff` rebuilds release 1.3 at both levels, signs it off,
and then makes and signs off revision 3 on its routed top. Later commits change only documents, run records, the
picture script of the fix (`make r3-image`) and CI.

Release 1.3 (commit `e5f0fad`, tag `v1.3`) is a new layout of both levels with release 1.2's function and islands
of spare cells for fixes in metal only: 11 in the partition and 60 in the top, each with the same 14 kit cells, so
that no standard cell lies more than 25 um from an island (`runs/spare_cells.rst`). Its figures come from release
run 8 (77 minutes) and are repeated by release run 9, which rebuilds it.

Release 1.2 (commit `e84dcdf`, tag `v1.2`) is a new layout of the top with release 1.1's function, partition,
pins and outline, and with the hold and repair load of release 1.1's top taken out at its causes
(`runs/goby_olu/hold_recovery.rst`). Release 1.1 (commit `c2fc24c`, tag `v1.1`) is revision 2, a functional ECO
on release 1.0's routed top that changed `FLUSH_TIMEOUT`'s reset value, `CTRL.CLEAR` and `ID`. Release 1.0
(commit `dc23bb5`, tag `v1.0`) is revision 1. Release 1.2's figures below come from release run 6, and every
earlier release is rebuilt from its tag as the last section says.

## Targets and results

The outlines follow the floorplan rules: the partition at 53% utilization and 1.48:1 comes to 68.04 x 100.98 um
(6,870.7 um2), and the top, from two rows of four partitions, a 40.2 um spine, a 25 um east cap, a 10 um west
strip and 9.72 um channels, to 336.69 x 242.19 um (81,543 um2). Both are within the specification's outline
goals. Figures that rest on the SRAMs' typical-only timing views are estimates. "Sign-off" is the sign-off
command's run, "flat" the project's own check across the hierarchy, which now times each level's sign-off
extraction and prints the layout flow's beside. Release 1.4 and release 1.3 both come from release run 10, which
repeated release run 9's sign-off figures; release 1.3's figures equal release run 8's. The partition is the
same in both releases.

| target | limit | partition | top, release 1.4 (revision 3) | top, release 1.3 |
|---|---|---|---|---|
| clock | 900 MHz (1.111 ns) | 1.111 ns | 1.111 ns | 1.111 ns |
| setup, every mode, SS, 5% OCV | >= 0 | +55.0 ps (sign-off, shift) | +117.3 ps (sign-off, shift); flat +67.1 ps func, +113.3 ps shift (flow SPEF +52.9, +119.2) | +117.3 ps (sign-off, shift); flat +67.1 ps func, +113.3 ps shift (flow SPEF +52.9, +119.2) |
| hold, every mode, SS and FF | >= 0 | +12.2 ps (sign-off, FF) | +10.2 ps (sign-off, FF, every mode); flat +10.2 ps (FF, every mode) | +10.2 ps (sign-off, FF, every mode); flat +10.2 ps (FF, every mode) |
| insertion delay, flat | <= 595 ps | 169 ps inside the partition (SS, its timing view) | 494.5 ps at SS, 323.3 ps at FF | 494.5 ps at SS, 323.3 ps at FF |
| core skew, flat | <= 100 ps | in the top's figure | 48.5 ps at SS, 45.7 ps at FF | 48.5 ps at SS, 45.7 ps at FF |
| skew in each shift group, flat | <= 100 ps | | group 0: 48.5 ps SS, 45.7 ps FF; groups 1 to 3: 15.8 ps SS, 15.8 ps FF | the same |
| shift group edge spacing, flat | >= 1 ns | | 1,143.3 ps at SS, 1,173.9 ps at FF | 1,143.3 ps at SS, 1,173.9 ps at FF |
| static IR drop, functional peak | 2.4% at workload power, split 0.4% / 2.0% | 0.28% (24.5 mW) | 1.24% (207.1 mW) | 1.24% (207.1 mW) |
| static IR drop, shift | the same | 0.046% (4.00 mW) | 0.20% (36.9 mW, each partition at its own shift power) | 0.20% (36.9 mW, each partition at its own shift power) |
| Vt mix | no LVT, SLVT <= 25% | LVT 0, SLVT 13.3% | LVT 0, SLVT 7.0% | LVT 0, SLVT 7.0% |
| scan chains | <= 250 flops, balanced 10% | 16 chains, 233-234 flops | 169 chains in all (41 the top's own), 233-234 flops, spread 0.43% | the same 169 chains |
| spare cells, reach | <= 25 um | 11 islands, 23.76 um | 60 islands, 23.60 um; 6 cells used, 21 pins rewired | 60 islands, 23.60 um |
| outline (goal) | 6,871 / 81,544 um2 | 6,870.7 um2 | 81,543 um2, release 1.3's | 81,543 um2 |
| intake | 4 fragments per cycle | 4.000 (workload window) | | |
| warp interval x width | <= 32 | 8.000 x 4 = 32 | | |
| release latency | <= 10 cycles | 9 cycles | | |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 (revision 3's testbench) | 29 of 30 / 20 of 20 |
| coverage, lines and branches | | 100% / 100% | 100% / 100% | 100% / 100% |
| synthesized cells | estimate 24,000 / 16,000 | 10,541 | 26,158 in the patched RTL's synthesis, the equivalence reference; the layout keeps release 1.3's cells | 26,111 (110,439 in all, against 208,000) |
| sign-off | SIGNOFF PASS | PASS (28 checks) | PASS (30 checks, frozen included) | PASS (29 checks) |

The partition's 28 checks include the lock check, which compares the project with the specification's locked
files when that folder lies beside the checkout. Without it the lock check is not applicable and the partition
counts 27 checks. The top's sign-off reports a clock skew of 260 ps over its own registers. That figure
counts the AXI divider, which by design runs ahead of the mean of the other registers so that the AXI registers
behind it line up with the core's; the flat core skew leaves the divider out as the clock's generator.

`MERGE_WIDTH` is fixed at 4. A width of 5 or 6 cannot meet interval x width <= 32, because intake carries at
most four fragments per cycle, so the planned cell count was corrected instead: the design synthesizes to about
half of the 208,000-cell estimate. Nothing was added to reach the estimate.

### The 1 GHz grade

The grade's targets are the specification's at a 1.000 ns core period, with its locked limits
(`signoff/olu_bank_1ghz.limits.toml`, `signoff/goby_olu_1ghz.limits.toml`). Figures from release run 10.

| target | limit | partition | top |
|---|---|---|---|
| clock | 1 GHz (1.000 ns), AXI 2.000 ns | 1.000 ns | 1.000 ns, `axi_clk_out` 2.000 ns |
| setup, every mode, SS, 5% OCV | >= +10 ps (goal) | +30.2 ps (sign-off, shift); func +55.1 ps | +58.3 ps (sign-off, func); flat +71.7 ps func, +102.2 ps shift |
| hold, every mode, FF | >= +5 ps (goal) | +13.2 ps (sign-off) | +10.1 ps (sign-off, every mode); flat +5.6 ps (capture) |
| insertion delay, flat | <= 595 ps | 167 ps inside the partition (sign-off) | 507.3 ps at SS, 328.2 ps at FF |
| core skew, flat | <= 100 ps | | 46.5 ps at SS, 39.8 ps at FF |
| skew in each shift group, flat | <= 100 ps | | group 0: 41.7 ps SS; groups 1 to 3: 16.3 ps SS |
| shift group edge spacing, flat | >= 1 ns | | 1,133.3 ps at SS, 1,171.8 ps at FF |
| port skew (sign-off) | <= 50.0 ps | 9.2 ps | 21.9 ps |
| functional peak power | <= 27.2 / 230.1 mW (goal) | 27.193 mW | 229.96 mW |
| static IR drop, functional peak | 0.4% / 2.0% | 0.32% | 1.38% |
| static IR drop, shift | 0.4% / 2.0% | 0.045% (4.01 mW) | 0.21% (37.0 mW) |
| cell area | <= 2,730 / 6,690 um2 (goal) | 2,482.3 um2 | 6,148.0 um2 |
| Vt mix | no LVT, SLVT <= 25% | LVT 0, SLVT 11.9% | LVT 0, SLVT 7.4% |
| hold buffers, in all and on scan links | <= 5,000 / 1,000 | | 4,096, 89 |
| scan chains | <= 250 flops, balanced 10% | 16 chains, 233-234 flops | 169 chains, 233-234 flops |
| spare cells, reach | <= 25 um | 11 islands, 23.76 um | 60 islands, 23.11 um |
| spare slack in func, SS, share of endpoints | 60 ps (INVx2) / 100 ps (x1 gates) | 99.95% / 99.55% | 100% / 99.70% |
| outline | release 1.4's | 6,870.7 um2, abstract equal | 81,543 um2, abstract equal |
| intake, warp interval x width, release latency | 4, <= 32, <= 10 cycles | | 4.000, 32, 9 cycles |
| sign-off | SIGNOFF PASS | PASS (28 checks) | PASS (29 checks, levels on the grade's partition) |

The power goals are release 1.3's figures scaled with the clock (24.50 and 207.13 mW times 1.111), so that the
speed is not bought with leakage or buffers. The grade meets them narrowly, by 7 uW in the partition and 0.14 mW
at the top (`runs/olu_bank_1ghz/closure.rst`, `runs/goby_olu_1ghz/closure.rst`). The spare slack comes from the
development build's sign-off timing of the same layouts (`runs/goby_olu_1ghz/spare_slack.rst`).

### Goals of release 1.4

The goals stand in the sign-off configurations (`signoff/olu_bank.toml`, `signoff/goby_olu.toml`,
`signoff/goby_olu_r3.toml`) with their reasons, and the hold counts and the spare count and reach in `make checks`
and `make checks-revision3`; the specification's limits do not change. Revision 3 keeps release 1.3's goals of
the top and adds those of a fix in metal only, measured by sign-off's frozen check against release 1.3's final
DEF, which keeps ports, pins, pin order, outline, clock tree, placement and base layers.

| goal | bound | release 1.4 (revision 3) | release 1.3 |
|---|---|---|---|
| partition `setup_slack_ns` | >= +45 ps | +55.0 ps (the same partition) | +55.0 ps |
| partition `hold_slack_ns`, FF | >= +10 ps | +12.2 ps | +12.2 ps |
| partition `cell_area_um2` | <= 2,510 um2 | 2,481.9 um2 | 2,481.9 um2 |
| `cells_added`, `cells_removed`, `cells_resized`, `cells_moved` | 0 | 0, 0, 0, 0 | |
| `nets_rerouted` | <= 18, the nets whose pins the fix changed | 18 | |
| top `cell_area_um2` | <= 6,900 um2 | 6,080.3 um2 | 6,080.3 um2 |
| functional peak `power_mw` | <= 208.42 mW | 207.13 mW | 207.13 mW |
| top `setup_slack_ns` | >= +50 ps | +117.3 ps | +117.3 ps |
| top `hold_slack_ns`, FF, every mode | >= +5 ps | +10.2 ps | +10.2 ps |
| hold buffers in all | <= 5,000 | 3,816 | 3,816 |
| hold buffers on scan links | <= 1,000 | 83 | 83 |
| spare count and reach, each level | one group an island, <= 25 um | 11 and 60 islands, 23.76 and 23.60 um, rewired pins as listed | 11 and 60 islands, 23.76 and 23.60 um |
| outline, ports, pin places, pin order | release 1.3's | equal (abstracts compared) | equal to release 1.2's |

The top's cells by class, from `scripts/cell_count.py` on the final netlists. Spares are a class of their own,
and neither the synthesized count nor the size estimate holds them. Revision 3 has exactly release 1.3's cells;
six of its spares carry the fix. Release 1.2's scan-enable figure leaves out 10 repair cells behind the
synthesized select inverters of the group shift muxes; counted alike it is 449 (`runs/goby_olu/scan_enable_tree.rst`
traces the growth).

| class | release 1.2 | release 1.3 |
|---|---|---|
| synthesized | 25,856 | 25,814 |
| hold buffers (repair and post-route ECO) | 3,809 | 3,816 |
| design-repair buffers | 249 | 186 |
| timing-repair buffers | 5,247 | 5,054 |
| port buffers | 2,634 | 2,636 |
| clock trees | 1,245 | 1,226 |
| scan-enable tree | 439 | 692 |
| spare cells (60 islands) | | 840 |
| top cells in all | 39,542 | 40,327 |

## What is closed and what is open

Closed in release 1.5:
- Five configurations sign off in release run 10: SIGNOFF PASS for `olu_bank`, release 1.3's `goby_olu`,
  `goby_olu_r3`, `olu_bank_1ghz` and `goby_olu_1ghz`, with no pending row. The grade's top's levels check reads
  the grade's partition run.
- The 900 MHz rebuild equals release run 9: its final DEFs and netlists match the digests in
  `flow/release14.sha256`, which the release check of release 1.4 also read on another machine. The comparison
  failed as it should on a copy with one hold buffer moved by a site (`runs/goby_olu_1ghz/digests.rst`).
- Every goal of the grade is met at both levels, every project check passes on the grade's top
  (`make checks-grade`), and both abstracts compare equal to release 1.4's. No RTL change was needed.
- The grade's power runs the testbench at 1.000 ns, and sign-off's power check reports that the workload runs
  `clk` at 1 ns.
- The extraction gap is traced: the layout tool's own extractor reads 11% more wire capacitance than sign-off's
  from the same layout and rules, and no option of it correlates. The flat and clock checks now time sign-off's
  extraction and print the flow's beside (`runs/goby_olu/extraction_gap.rst`). Release 1.4's flat figures read
  +67.1 ps of func setup at SS and +10.2 ps of hold at FF.
- Release 1.4 timed at the grade's constraints misses by 40.6 ps in the partition, as the plan estimated
  (`runs/goby_olu_1ghz/release14_at_1ghz.rst`); the grade's new synthesis and layout close it.
- The view arcs that revision 3 moves are traced: the fix's rerouted wires add capacitance to neighbouring nets,
  and the spares load two reset copies (`runs/goby_olu_r3/view_arcs.rst`).
- The netlist result that differed between the simulator and Verilator is traced to the testbench, which raises
  `clk` in its first time step, where IEEE 1800 leaves the order of processes open
  (`runs/goby_olu/netlist_simulators.rst`).

Closed in release 1.4:
- Release 1.3 and revision 3 both sign off in release run 9: SIGNOFF PASS for `olu_bank`, for release 1.3's
  `goby_olu` and for revision 3's `goby_olu_r3` (frozen, equiv and rtl on the patched sources included), with no
  pending row, and every goal of both configurations is met.
- The fix is in metal only: sign-off's frozen check reads 0 cells added, removed, resized or moved and 0 changes
  of ports, pins, pin order, outline, clock tree, placement and base layers, and exactly the 18 changed nets
  rerouted. The ECO stopped on any other pin change and counted 780 `dont_touch` spares before and after.
- The fix's connections are routed figures now, in place of the specification's calculation: 16 to 76 ps at SS
  each, the x1 gate's delay making up almost all of it; the longest connection (58 um of new wire) costs 76 ps.
  The specification's reach derivation is corrected for the x1 spares (`runs/goby_olu/eco_revision3.rst`).
- No source of the fix is the `s_axi_aresetn` port net or its input buffer. The new hold paths keep 35.8 and
  41.7 ps at FF in the scan modes, and sign-off's hold figures equal release 1.3's in every mode and corner.
- The project's checks pass on both tops (`make checks`, `make checks-revision3`): shift simulation through all
  169 chains, the four-state reset check on each revision's RTL, flat timing, clocks, levels, hold counts, and
  the spare count and reach, which on revision 3 accepts exactly the 21 rewired spare pins that the ECO listed.
  The spare check failed as it should on a copy with one unlisted rewire (`make checks-spares-broken`, run
  on the development build of the same layouts).
- The revision 3 testbench fails on release 1.3's RTL and synthesis netlist in exactly the 41 checks of the two
  changed rules, and the released testbench fails on revision 3's RTL in exactly the 18 of them
  (`make r3-bench-cross`).
- The top's abstract of release 1.4 compares equal to release 1.3's, and its timing views pass their check.
- The release 1.3 review's findings are traced: the flat setup gap to the partition's own figure is the flow's
  partition SPEF (`runs/goby_olu/flat_setup.rst`), and the scan-enable tree grew in the repair after the clock
  tree (`runs/goby_olu/scan_enable_tree.rst`).

Closed in release 1.3:
- Both levels sign off: SIGNOFF PASS in whole runs of `olu_bank` (28 checks) and then of `goby_olu` (29 checks,
  levels and goals included), with no pending row, and every goal of the release is met at both levels.
- Every island at both levels holds the specification's spare group, fixed, with its inputs on its own tie-low
  net, and no standard cell lies more than 25 um from an island: 23.76 um in the partition and 23.60 um at the
  top (`make checks-spares`, which failed as it should on a removed spare, an extra one, moved spares and a file
  cut short). The placement stage checks the cover rule before any logic is placed.
- The spare flops are in no chain and have their clocks tied. Flat timing, the clock measurement, both chain
  checks, the floorplan and placement checks, the cell count and the top's restitch set aside exactly the
  `spare_` registers and fail unless there is one per island, as they did on a netlist with one spare flop
  removed (`make checks-spare-flop-removed`). Sign-off's checks passed with the spares and needed no entry.
- The abstracts of both levels compare equal to release 1.2's in outline, every pin, pin order and pin shape
  (`make bank-lef-compare` and `make top-lef-compare`), and the chains, stagger groups, clock muxes and macro
  places are unchanged.
- `make handoff` adds a spare table for each level (instance, cell, island, place) and an island table.
- Rebuilds repeat: the final DEFs of release runs 7 and 8 are byte for byte those of the development build of
  the same flow in another folder, so a metal-only fix can start from the databases that `make` rebuilds.
- The check of the top's timing views compares the insertion delay without derates on both sides, as the views
  carry it. The gap that release 1.2 left untraced (9 to 16 ps) was the flat side's 5% derate.

Closed in earlier releases, and still so: the hold and repair load of the top (release 1.2), the skew within
shift group 0, shift hold in the flow's own repair in all three modes, the AXI handshake outputs through resets,
resets from a random start state, the bank's admission and wake timing, the top's shift-workload IR at the
partitions' shift power, and the top's LEF and Liberty views with their check.

Open:
- The locked testbench raises `clk` in its first time step. From a random start, a netlist's clock net that
  draws 1 gets no edge there, the simulator's testbench counts one edge more than the netlist, and the netlist
  fails the first reset's checks on 6 of 8 seeds. Verilator, which runs the netlists and the sign-off bench,
  passes because its testbench drops that edge, so the first reset is checked one edge loosely on some seeds.
  The same race makes the released testbench fail `reset_core` and `reset_both` in the simulator on RTL on 5 of
  8 seeds. A clock that first rises after its low half period passed every run made in both simulators; the
  testbench is locked, so that change is still to be made.
- The grade meets its power goals by 7 uW in the partition and 0.14 mW at the top, and its flat hold at FF by
  0.6 ps in capture. Either would fail on a small change of the layout.
- The timing views of both levels are still written from the layout flow's SPEF, which reads 11% more wire
  capacitance than sign-off's extraction; their check against the flat block passes, and the gap was not
  measured in the views' arcs.
- Crosstalk and noise are not analysed. The sign-off command has no such analysis and the project writes none.
  Since release 1.2 the layout tool's repairs against switching neighbours are off. On the final layout no top
  net runs over a partition: 2,120 top nets reach partition pins with 44.7 um of M5 inside the outlines in all
  (the longest 0.04 um, pin access), and M7, which may cross the partitions, carries none of it there. Coupling
  between neighbouring wires inside each level, 497 mm of signal wire at the top, is unchecked
  (`make checks-over-partition-wires`).
- Release 1.4's fix used 6 of the 840 spares of the top and none of the partition's. The islands' reach is a
  bound to the nearest island, not to the one that a fix uses; the next fix near the AXI slave finds 22 free
  cells in the two islands used, the tie-high cells among them.
- A mutant of the core-side copy of `FLUSH_TIMEOUT`'s reset value survives, since that value never reaches the
  flush timer and no port can show it. It was made by hand for revision 2 and is not rerun by the sign-off
  command (`runs/mutants.rst`).
- Two drawn mutants survive, each with its reason in `runs/mutants.rst`: top mutant 14 (a link row written on the
  falling edge, which a zero-delay simulation cannot tell apart) and partition mutant 22 (a reset that only a
  one-cycle reset would show, below the specification's reset length). On revision 3's testbench top mutant
  16 (`axi_ports_enable` loading 1) had first survived, because the random start that had caught it drew other
  values; revision 3's testbench now catches it in a fixed case (a core reset with the AXI reset raised inside
  it), which the released testbench's monitor did not allow.
- The scan modes have no Liberty views. The chip times scan from the block's shift and capture constraints, as
  the integration notes say.
- The top's views are pessimistic on the AXI ports by the common clock path credit that a Liberty view cannot
  carry (19 to 61 ps of credit at SS in release run 6).
- The flow's timing of the forwarded clock's hold, with two corners in one session, reads the slow corner's
  latency up to the divider; the post-route ECO leaves `axi_clk_out` to sign-off, which passes it.
- On the first layout of release 1.2, the flow read hold up to 19 ps later than sign-off on paths from input
  ports, and the post-route ECO keeps a 24 ps margin there. On release 1.2's layout that gap was at most 4.9 ps,
  below the register paths' 7.5 ps (`runs/goby_olu/hold_recovery.rst`), and the first figure is not explained.

Observations on the tools: the sign-off command's mean arrival for a scan clock whose registers all sit inside
hardened partitions was seen at the partition pin for groups 1 and 2 and about 168 ps later for group 3. The shift
constraints count those ports from the partition pin with a 200 ps allowance, so every budget holds under either
reading, and nothing fails under it. The timing model of the layout tool leaves out the forwarded clock's arc and
keeps only one launch clock's early arcs at an output that two clocks drive; the view script closes both gaps.
By default the layout tool's hold repair also pads ends that meet the margin narrowly (about 2,400 buffers on
this top), and its repair buffers nets over hardened blocks against crosstalk; `tools/` turns both off, and the
open list above says what that leaves unchecked. In a first sign-off of revision 3, whose AO22s then took a
constant one from their islands' tie-high cells, the frozen check counted those two cells as added
(`cells_added` 2), since their outputs had no net in release 1.3, while it read no change of placement or base
layers. The fix now takes that input from the reset instead, which is exact, so no goal rests on the count.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the Python tests, the testbench, mutants and coverage of the partition and of the top through the sign-off
command (`signoff run --only lock,design,bench,mutants,coverage`), revision 3's testbench on its patched copies
and the 1 GHz grade's configurations (`--only lock,design,bench`), the partition's flow through global placement
with its floorplan, scan, spare and constraint checks, the equivalence of the placed partition with its RTL, and
`signoff run --early` at both levels of both grades (the grade's partition placed, the grade's top synthesized
on the grade partition's views). It passed in a fresh clone of `8807345` with an empty HOME in 17.5 minutes on
15 cores.

The sign-off command (`signoff`, installed on the machine) is the project's sign-off and a tool that it needs;
the project writes no copy or test of its checks. The tools that the flow runs, and their versions, are listed
in `tools/README.rst`.

Other targets:
- `make signoff` rebuilds release 1.3 at both levels to GDS, the top's hold ECO included, then revision 3's
  metal-only ECO on its routed top (`make r3-final`, with `r3-report` for the fix's timing and connections), and
  both levels of the 1 GHz grade (`make grade-bank-views grade-top-views`). It compares the 900 MHz rebuild with
  release run 9's digests (`make release14-digests`), then runs the whole sign-off of the partition, of release
  1.3's top, of revision 3's top and of the grade's partition and top (recording their figures in
  `runs/signoff.csv`), the shift-workload power and IR of each, the project's own checks on every top
  (`make checks`, `make checks-revision3`, `make checks-grade`) and the testbench cross-runs
  (`make r3-bench-cross`). The 900 MHz checks run beside the grade's sign-off. It took 174
  minutes from a clean checkout (release run 10). The checks' own tests need the Python package
  `pytest` (`python3 -m pip install pytest`); nothing else beyond the installed tools.
- `make handoff`, after `make signoff`, collects both grades: release 1.4 in `build/handoff/release_1_4/`
  (revision 3's top with release 1.3's partition) and the 1 GHz grade in `build/handoff/grade_1ghz/`, each level
  with GDS, DEF, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at each corner, the SDC of every mode, the
  chain and stagger-group tables, the spare and island tables (with the used spares and the free cells of each
  island), and the IR results of both workloads with drop maps. It first writes and checks both grades' views and
  compares their abstracts with release 1.3's and release 1.4's (`make grade-views-check grade-lef-compare`).
  Each `MANIFEST.tsv` lists every file with the run, commit, grade and revision that made it. In release run 10 it
  took 4.5 minutes and collected 60 and 75 files.
- `make bank-lef-compare RELEASE_BANK_LEF=FILE` and `make top-lef-compare RELEASE_LEF=FILE` compare each level's
  abstract with another release's, for example `build/olu_bank/views/olu_bank.lef` and
  `build/goby_olu/views/goby_olu.lef` of `make bank-views top-views` at tag `v1.2`.
- `make checks-spares-broken`, `make checks-spare-flop-removed` and `make top-views-check-broken` show the spare
  check (an unlisted rewire among its cases), the register readers and the views' check failing on broken copies
  of the final layouts.
- `make spare-maps` draws each level's islands with their reach (`runs/olu_bank/spares.png`,
  `runs/goby_olu/spares.png`); it needs the Python with the KLayout module (`$PYTHON_EXE`).
- `make model` runs the Murphi ordering models (needs the Debian package `rumur`; not run in CI).
- `make bank-final`, `make top-final` and the stages before them build each level; every stage reruns only when
  the content of its inputs changes. `make top-pins-release RELEASE_DEF=FILE` writes the table of released pin
  places again from a final DEF of release 1.0.

RTL freeze was declared at commit `2f07918`. Five later commits change the RTL, and each message names the
finding that called for it: the AXI handshake outputs through a core reset together with the divider's own clock
mux (one commit), two refinements of the AXI port enable, and two for the units' checks after a scan shift. The
RTL is locked. Revision 2's changes to `olu_csr` and to the testbench are in `rtl/` and `tb/` since release 1.2,
and its patches are in git history at tag `v1.1`. Revision 3's are patches in `eco/revision3/`, applied to copies
in `build/goby_olu_r3/src` (`make r3-src`), so `rtl/` and `tb/` stay release 1.3's.

### Rebuilding earlier releases

Each release is rebuilt from its tag in a clean clone, with an empty build folder:

    git checkout v1.4    # or v1.3, v1.2, v1.1, v1.0
    make signoff

On `v1.4`, `make signoff` rebuilds release 1.3 and revision 3 and `make handoff` collects release 1.4's
hand-off (142 and 3 minutes in release run 9). On `v1.3`, `make signoff` rebuilds release 1.3 and `make handoff` collects its hand-off (77 and 2 minutes in
release run 8). On `v1.2`, `make signoff` rebuilds release 1.2 and `make handoff` collects its hand-off (66 and 6 minutes in
release run 6). On `v1.1`, `make signoff` rebuilds release 1.0 and then revision 2's ECO on its routed top, and
runs the sign-off and the project's own checks of both tops and the cross-runs of both testbenches (141 minutes
in release run 3). `make handoff` then collects that tag's hand-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi ordering models |
| `tests/` | pytest cases; `tests/cases/` holds the inputs that the project generates |
| `eco/` | revision 3's RTL and testbench patches, its fix as gates of two islands, and the cross-runs' expected failures |
| `constraints/` | SDC by level and mode, and the 1 GHz grade's budgets and mode files |
| `flow/` | floorplan, power grid, scan, clock, routing, ECO and view scripts of each level, revision 3's metal-only ECO, the 1 GHz grade's configurations, and release 1.4's digests |
| `checks/`, `scripts/` | the project's own checks, the cell count, the abstract comparison and the hand-off manifest |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

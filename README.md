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

## Releases and the current design

The main branch carries revision 3 of the register interface with three mends at the ports, and both speed grades
are laid out from it. Each bank has 7 lookup credits and a 7-entry lookup input queue, a partial warp also moves
while a bank waits for a held entry or for retry-queue room, and the AXI side takes core values as they stood
before the core edge that raises the AXI clock. The lookup queue's pointers are one-hot, so that the placed
partition proves equal to its RTL. The faults that the mends answer and their runs are in the run record of the
port mends (`runs/goby_olu/port_mends.rst`). The RTL and testbench carry revision 3's changes themselves, so the
build makes no metal-only fix. The scripts, patches and configuration of release 1.4's fix stay in the tree as
they ran at `d14ba5f` (`v1.5`). The outlines, the top's pins, the scan ports, the 169 chains and the stagger groups
are release 1.5's. This is not a release and carries no tag. Its figures come from one `make signoff` in the
development build at commit `4489f73`, with the specification's locked files beside the checkout: SIGNOFF PASS
for all four configurations, `olu_bank`, `goby_olu`, `olu_bank_1ghz` and `goby_olu_1ghz`.

Earlier releases, each rebuilt from its tag as the last section says:
- Release 1.5 (`d14ba5f`, `v1.5`) is release 1.4 and a 1 GHz speed grade of both levels with release 1.4's
  function (release run 10, 174 minutes).
- Release 1.4 (`6ef94eb`, `v1.4`) is revision 3 of the top, a metal-only fix on release 1.3's routed top with
  its spare cells: `ID` reads `32'h4F4C_0003`, and a write to a read-only register answers SLVERR
  (`runs/goby_olu/eco_revision3.rst`).
- Release 1.3 (`e5f0fad`, `v1.3`) is a new layout of both levels with islands of spare cells for fixes in metal
  only (`runs/spare_cells.rst`).
- Release 1.2 (`e84dcdf`, `v1.2`) is a new layout of the top with the hold and repair load of release 1.1's top
  taken out at its causes (`runs/goby_olu/hold_recovery.rst`). Release 1.1 (`c2fc24c`, `v1.1`) is revision 2, a
  functional ECO on release 1.0's routed top. Release 1.0 (`dc23bb5`, `v1.0`) is revision 1.

![Routed top of the 1 GHz grade](runs/goby_olu_1ghz/routed.png)

## Targets and results

The outlines follow the floorplan rules: the partition's core of 65.88 x 98.82 um holds its cells and macros at
54.5% (the floorplan check allows 53 +/- 2%) in an outline of 68.04 x 100.98 um (6,870.7 um2), and the top, from
two rows of four partitions, a 40.2 um spine, a 25 um east cap, a 10 um west strip and 9.72 um channels, comes to
336.69 x 242.19 um (81,543 um2). Figures that rest on the SRAMs' typical-only timing views are estimates.
"Sign-off" is the sign-off command's run, "flat" the project's own check across the hierarchy, which times each
level's sign-off extraction. The 1 GHz grade's limits are the specification's at a 1.000 ns core period
(`signoff/olu_bank_1ghz.limits.toml`, `signoff/goby_olu_1ghz.limits.toml`).

| target | limit, 900 MHz / 1 GHz | partition, 900 MHz | top, 900 MHz | partition, 1 GHz | top, 1 GHz |
|---|---|---|---|---|---|
| clock | 1.111 / 1.000 ns | 1.111 ns | 1.111 ns | 1.000 ns | 1.000 ns, `axi_clk_out` 2.000 ns |
| setup, every mode, SS, 5% OCV | >= 0 | +46.5 ps (sign-off, shift; func +52.8) | +93.1 ps (sign-off, func); flat +73.2 ps func, +131.2 ps shift | +36.2 ps (sign-off, func) | +27.1 ps (sign-off, func); flat +37.4 ps func, +118.6 ps shift |
| hold, every mode, FF | >= 0 | +11.4 ps (sign-off) | +8.4 ps (sign-off, func; +9.4 in shift and capture); flat +8.4 ps (FF, func) | +11.6 ps (sign-off) | +10.4 ps (sign-off, capture; func +11.9); flat +6.3 ps (FF, capture) |
| insertion delay, flat | <= 595 ps | 169 ps inside the partition (sign-off) | 493.2 ps at SS, 321.3 ps at FF | 167 ps inside the partition (sign-off) | 508.5 ps at SS, 330.9 ps at FF |
| core skew, flat | <= 100 ps | in the top's figure | 46.7 ps at SS, 42.4 ps at FF; groups 1 to 3: 15.2 ps SS | in the top's figure | 45.3 ps at SS, 43.2 ps at FF; groups 1 to 3: 10.9 ps SS |
| shift group edge spacing, flat | >= 1 ns | | 1,149.0 ps at SS, 1,180.5 ps at FF | | 1,139.0 ps at SS, 1,171.0 ps at FF |
| port skew (sign-off) | <= 55.6 / 50.0 ps | 8.2 ps | 23.1 ps | 7.5 ps | 24.2 ps |
| functional peak power | <= 208.42 mW (top, 900 MHz); 27.309 / 230.878 mW (1 GHz goals) | 24.580 mW | 207.81 mW | 27.199 mW | 229.95 mW |
| static IR drop, functional peak | 2.4% at workload power, split 0.4% / 2.0% | 0.28% | 1.25% | 0.32% | 1.38% |
| static IR drop, shift | the same | 0.054% (4.07 mW) | 0.21% (37.6 mW) | 0.031% (4.05 mW) | 0.21% (37.3 mW) |
| cell area (goal) | <= 2,614 / 6,900 um2; 2,730 / 6,690 um2 | 2,611.3 um2 | 6,163.5 um2 | 2,562.8 um2 | 6,165.0 um2 |
| scan chains | <= 250 flops, balanced 10% | 16 chains, 248-249 flops | 169 chains, 234-249 flops (6.0%) | 16 chains, 248-249 flops | 169 chains, 234-249 flops |
| intake, warp interval x width, release latency | 4, <= 32, <= 10 cycles | | 4.000, 32, 9 cycles | | 4.000, 32, 9 cycles |
| mutants caught, coverage | 85% / 70%, 90% | 96.7% / 100%, 100% / 100% | 96.7% / 100%, 100% / 100% | 96.7% / 100%, 100% / 100% | 96.7% / 100%, 100% / 100% |
| synthesized cells | estimate 24,000 / 16,000 | 11,013 | 26,437 (114,541 in all, against 208,000) | 10,937 | 26,481 |
| sign-off | SIGNOFF PASS | PASS (28 checks) | PASS (29 checks) | PASS (28 checks) | PASS (29 checks) |

The partition's sign-off counts the lock check, which compares the project with the specification's locked
files when that folder lies beside the checkout. The top's sign-off reports a clock skew over its own registers
that counts the AXI divider, which by design runs ahead of the mean of the other registers so that the AXI
registers behind it line up with the core's; the flat core skew leaves the divider out as the clock's generator.

`MERGE_WIDTH` is fixed at 4. A width of 5 or 6 cannot meet interval x width <= 32, because intake carries at
most four fragments per cycle, so the planned cell count was corrected instead: the design synthesizes to about
half of the 208,000-cell estimate. Nothing was added to reach the estimate.

### Goals

The goals stand in the sign-off configurations with their reasons, and the hold counts and the spare count and
reach in `make checks` and `make checks-grade`; the specification's limits do not change. The goals that
followed an earlier release's figure take the cost of the seven-entry lookup queue: the 900 MHz partition's cell
area goal its 98.2 um2 at synthesis and its one-hot read pointer's 4.2 um2 (scan flops counted as such) with
1.5%, and the grade's power goals the 900 MHz figures of the same layouts scaled with the clock, so that the
speed is not bought with leakage or buffers.

| goal | bound | partition, 900 MHz | top, 900 MHz | partition, 1 GHz | top, 1 GHz |
|---|---|---|---|---|---|
| `setup_slack_ns` | >= +45 / +50 ps; +10 ps | +46.5 ps | +93.1 ps | +36.2 ps | +27.1 ps |
| `hold_slack_ns`, FF | >= +10 / +5 ps; +5 ps | +11.4 ps | +8.4 ps | +11.6 ps | +10.4 ps |
| `cell_area_um2` | <= 2,614 / 6,900 um2; 2,730 / 6,690 um2 | 2,611.3 um2 | 6,163.5 um2 | 2,562.8 um2 | 6,165.0 um2 |
| `power_mw`, functional peak | top <= 208.42 mW; 27.309 / 230.878 mW | | 207.811 mW | 27.199 mW | 229.949 mW |
| hold buffers in all, on scan links | <= 5,000 / 1,000 | | 4,328, 107 | | 4,211, 83 |
| spare count and reach, each level | one group an island, <= 25 um | 11 islands, 23.79 um | 60 islands, 23.49 um | 11 islands, 23.81 um | 60 islands, 23.22 um |

## What is closed and what is open

Closed by the port mends:
- The `overlap`, `flush` and `seed` runs check the three mends, and they pass. Two-tile walks across a boundary
  into banks of column 3 take 512 cycles, the window from tile column 61 reads 4.000 fragments per cycle, and 40
  lookups to `u_bank6` with one release entering take 40 cycles. Two `FLUSH_EN` 0 streams that fill a retry queue
  and a held buffer are taken whole. Counter reads, `STATUS` reads and `SEED` writes take the core values from
  before the core edge that raises the AXI clock. Each of these checks fails on release 1.5's RTL, with the
  figures in the run record of the port mends.
- The sizing of the credits is derived and measured: 7 credits are the smallest count with which a bank of
  column 3 takes a lookup in every cycle with one release entering, and 8 would push the bank's chains over 250
  flops.
- Four rules have checks of their own, each seen to fail on a copy of the RTL broken for it: the retry
  order (of two entries made ready together the older goes first, and a younger entry waits while the oldest of
  its set is in flight) in `full_tables`, the edge at which a partial warp moves once a bank stops in `flush`,
  and the fall of `QUIESCENT` at h + 2 and the bytes that a partial `SEED` write keeps in `seed`. The retry
  order's check kills the partition's mutant of the retry queue's same-set update.
- Sign-off: SIGNOFF PASS for all four configurations, `olu_bank` (28 checks), `goby_olu` (29), `olu_bank_1ghz`
  (28) and `goby_olu_1ghz` (29), in one `make signoff`, every goal met, and every project check passes on both
  tops (`make checks`, `make checks-grade`: shift simulation through all 169 chains, the four-state reset check,
  flat timing, clocks, levels, hold counts and spares). The grade top's functional peak is 229.949 mW against
  its goal of 230.878 mW, the 900 MHz top's 207.811 mW times 1.111.
- The placed partition proves equal to its RTL in CI (`make bank-equiv`), with the lookup queue's read pointer
  one-hot.
- The review of the plan's changes found six points (design review rows 59 to 64). Each changed the
  specification; none changed the RTL.
- Documents: the router and the AXI handshake outputs in a core reset are described as they behave, and twelve
  port rules are made exact (interface specification).

Closed in earlier releases, and still so: the 1 GHz grade's closure and its power runs at 1.000 ns (release 1.5),
the extraction gap between the layout flow and sign-off, traced and timed by the flat checks with sign-off's
extraction (`runs/goby_olu/extraction_gap.rst`), the netlist result that differed between the simulator and
Verilator, traced to the testbench's first clock edge (`runs/goby_olu/netlist_simulators.rst`), the spare islands
and their checks (release 1.3), the hold and repair load of the top (release 1.2), the skew within shift group 0,
shift hold in the flow's own repair in all three modes, the AXI handshake outputs through resets, resets from a
random start state, the bank's admission and wake timing, the top's shift-workload IR at the partitions' shift
power, and the top's LEF and Liberty views with their check.

Open:
- The testbench raises `clk` in its first time step. From a random start, a netlist's clock net that draws 1
  gets no edge there, the simulator's testbench counts one edge more than the netlist, and the netlist fails the
  first reset's checks on 6 of 8 seeds. Verilator, which runs the netlists and the sign-off bench, passes
  because its testbench drops that edge, so the first reset is checked one edge loosely on some seeds. A clock
  that first rises after its low half period passed every run made in both simulators; that change waits for a
  release of its own, together with the hand-off views written from sign-off's extraction.
- The timing views of both levels are still written from the layout flow's SPEF, which reads 11% more wire
  capacitance than sign-off's extraction; their check against the flat block passes, and the gap was not
  measured in the views' arcs.
- Crosstalk and noise are not analysed. The sign-off command has no such analysis and the project writes none.
  The layout tool's repairs against switching neighbours are off. Coupling between neighbouring wires inside each
  level is unchecked (`make checks-over-partition-wires` checks only that no top net runs over a partition).
- The new tests have known blind spots (`runs/goby_olu/port_mends.rst`). The second of two `SEED` writes is
  performed 6 core edges after the first, the closest the slave allows, so kept bytes sampled up to 4 edges late
  would pass. The edge from which a stopped bank's wait is counted is found from a lone miss, since no document
  gives the latency from a fragment handshake to the bank's input queue, so a delay added to both paths alike
  cancels out. The retry-order cases run in `u_bank0` and `u_bank1`, and the other banks rely on the random
  queue model of `full_tables`.
- A mutant of the core-side copy of `FLUSH_TIMEOUT`'s reset value survives, since that value never reaches the
  flush timer and no port can show it. It was made by hand for revision 2 and is not rerun by the sign-off
  command (`runs/mutants.rst`).
- Two drawn mutants survive. Top mutant 14 (a link row written on the falling edge, which a zero-delay
  simulation cannot tell apart) and partition mutant 23 (a reset that only a one-cycle reset would show, below
  the specification's reset length; 22 in earlier draws) have their reasons in `runs/mutants.rst`.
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
reading. The timing model of the layout tool leaves out the forwarded clock's arc and keeps only one launch
clock's early arcs at an output that two clocks drive; the view script closes both gaps. By default the layout
tool's hold repair also pads ends that meet the margin narrowly, and its repair buffers nets over hardened blocks
against crosstalk; `tools/` turns both off. Its timing repair may use a large clock inverter (`CKINVDCx20`) as a
data repeater, which the top's chain restitch now follows. Its port buffering takes the smallest buffer, which is
a delay cell once those are open to hold repair, so the partition names `BUFx2` for it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the Python tests, the testbench, mutants and coverage of the partition and of the top through the sign-off
command (`signoff run --only lock,design,bench,mutants,coverage`), the 1 GHz grade's configurations
(`--only lock,design,bench`), the partition's flow through global placement
with its floorplan, scan, spare and constraint checks, the equivalence of the placed partition with its RTL, and
`signoff run --early` at both levels of both grades (the grade's partition placed, the grade's top synthesized
on the grade partition's views). It passed in a fresh clone of `4489f73` with an empty HOME in 16.6
minutes on 15 cores, beside a sign-off run.

The sign-off command (`signoff`, installed on the machine) is the project's sign-off and a tool that it needs;
the project writes no copy or test of its checks. The tools that the flow runs, and their versions, are listed
in `tools/README.rst`.

Other targets:
- `make signoff` builds both levels of both grades to GDS (`make bank-final top-final grade-bank-views
  grade-top-views`), then runs the whole sign-off of the 900 MHz partition and top and of the grade's partition
  and top (recording their figures in `runs/signoff.csv`), the shift-workload power and IR of each, and the
  project's own checks on both tops (`make checks`, `make checks-grade`). The 900 MHz checks run beside the
  grade's sign-off. It took 173 minutes in the development build with every layout built, the project's checks of both tops included, and exited 0. The checks'
  own tests need the Python package `pytest` (`python3 -m pip install pytest`); nothing else beyond the installed
  tools.
- `make handoff`, after `make signoff`, collects both grades, the 900 MHz grade in `build/handoff/grade_900mhz/`
  and the 1 GHz grade in `build/handoff/grade_1ghz/`, each level with GDS, DEF, LEF, Liberty at SS, TT and FF,
  the final netlist, SPEF at each corner, the SDC of every mode, the chain and stagger-group tables, the spare and
  island tables, and the IR results of both workloads with drop maps. It first writes and checks both grades'
  views and compares the grade's abstracts with the 900 MHz grade's (`make grade-views-check grade-lef-compare`).
  Each `MANIFEST.tsv` lists every file with the run, commit, grade and revision that made it.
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

RTL freeze was declared at commit `2f07918`. Later commits that change the RTL each name the finding that called
for it. The RTL and testbench carry revision 2's changes since release 1.2 and revision 3's since the port mends.
Revision 3's patches stay in `eco/revision3/` with its metal-only ECO (`flow/goby_olu_r3.mk`,
`signoff/goby_olu_r3.toml`) and the testbench cross-runs (`tb/r3_cross.mk`), as they ran at `d14ba5f`; they are
no longer part of the build or CI.

### Rebuilding earlier releases

Each release is rebuilt from its tag in a clean clone, with an empty build folder:

    git checkout v1.5    # or v1.4, v1.3, v1.2, v1.1, v1.0
    make signoff

On `v1.5`, `make signoff` rebuilds release 1.3, revision 3's metal-only ECO and the 1 GHz grade, compares the 900
MHz rebuild with release run 9's digests, and `make handoff` collects both grades (174 and 4.5 minutes in release
run 10). On `v1.4`, `make signoff` rebuilds release 1.3 and revision 3 and `make handoff` collects release 1.4's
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
| `eco/` | revision 3's RTL and testbench patches, its fix as gates of two islands, and the cross-runs' expected failures, as they ran at `v1.5` |
| `constraints/` | SDC by level and mode, and the 1 GHz grade's budgets and mode files |
| `flow/` | floorplan, power grid, scan, clock, routing, ECO and view scripts of each level, the 1 GHz grade's configurations, and revision 3's metal-only ECO as it ran at `v1.5` |
| `checks/`, `scripts/` | the project's own checks, the cell count, the abstract comparison and the hand-off manifest |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

# Goby-OLU

Goby-OLU is a GPU raster-order pixel ordering and warp repack unit. It takes four 64-bit fragments per cycle
from the rasterizer, keeps the fragments of each pixel in arrival order behind a per-pixel busy bit and chain,
and packs the fragments that are free to run into 32-lane warps on a valid/ready launch port. Shader releases
arrive at two per cycle and wake the next fragment of a pixel. The unit is built in ASAP7 at 900 MHz as a top
level (`goby_olu`) and eight hardened pending-table partitions (`olu_bank`), each with two 128x64 two-port tag
SRAMs and one 256x64 held-fragment SRAM. Control is an AXI4-Lite slave at 450 MHz, divided from the core clock
and forwarded on `axi_clk_out`. The specification, the interface specification (ports and registers), the
design review table and the integration notes are in `doc/`.

![Routed top: two rows of four partitions on either side of the spine, east cap on the right](runs/goby_olu/routed.png)

## Releases

Release 1.1 is revision 2 of the top, commit `c2fc24c`, tagged `v1.1`. Revision 2 is a functional ECO on the
routed top of release 1.0 that changes three things software sees: `FLUSH_TIMEOUT` resets to 32, `CTRL.CLEAR` also
clears `STATUS.ERROR` and re-arms the first-error capture, and `ID` reads `32'h4F4C_0002`. The RTL and testbench
changes are patches in `eco/revision2/`, and the layout change is a script on release 1.0's final database
(`flow/goby_olu_r2/eco_function.tcl`, run record `runs/goby_olu/eco_revision2.rst`). The partition, the pins and
the outline are the same in both revisions. Release 1.1's figures come from one `make signoff` run from a clean
checkout of `c2fc24c`, with an empty build folder (release run 3, 141 minutes): release 1.0's layout
and revision 2's ECO rebuilt from committed files, the whole sign-off runs of the partition, of release 1.0's top
and of revision 2's ECO configuration (`signoff/goby_olu_r2.toml`, with its frozen, equivalence and RTL checks),
the shift-workload power and IR run of each, the project's own checks on both tops, and the cross-runs of both
testbenches. Every sign-off run gives SIGNOFF PASS and every project check passes. `make handoff` then wrote and
checked both revisions' views from the same build without rebuilding a stage (84 files in 4 minutes; its manifest
marks the tree as modified in `runs/signoff.csv` alone, which the run records). Later commits change only
documents, run records and `runs/signoff.csv`.

Release 1.0 is commit `dc23bb5`, tagged `v1.0`, revision 1 of the top. Its figures below come from release run 2,
one `make signoff` from a clean checkout of that commit (66 minutes). Release run 3 rebuilt the same partition
and release top and gave the same figures to the last digit.

## Targets and results

The outlines follow the floorplan rules: the partition at 53% utilization and 1.48:1 comes to 68.04 x 100.98 um
(6,870.7 um2), and the top, from two rows of four partitions, a 40.2 um spine, a 25 um east cap, a 10 um west
strip and 9.72 um channels, to 336.69 x 242.19 um (81,543 um2). Both are within the specification's outline
goals. Figures that rest on the SRAMs' typical-only timing views are estimates. "Sign-off" is the sign-off
command's run, "flat" the project's own check across the hierarchy. The partition and revision 1 come from
release run 2, revision 2 from release run 3.

| target | limit | partition `olu_bank` | top, revision 1 (1.0) | top, revision 2 (1.1) |
|---|---|---|---|---|
| clock | 900 MHz (1.111 ns) | 1.111 ns | 1.111 ns | 1.111 ns |
| setup, every mode, SS, 5% OCV | >= 0 | +49.0 ps (sign-off, shift) | +85.6 ps (sign-off, func); flat +72.0 ps func, +93.6 ps shift | +85.2 ps (sign-off, func); flat +72.0 ps func, +97.4 ps shift |
| hold, every mode, SS and FF | >= 0 | +12.9 ps (sign-off, FF) | +10.8 ps (sign-off, FF); flat +11.5 ps (FF) | +10.5 ps (sign-off, FF, shift); flat +11.5 ps (FF) |
| insertion delay, flat | <= 595 ps | 174 ps inside the partition (SS) | 508.3 ps at SS, 325.4 ps at FF | 510.7 ps at SS, 327.5 ps at FF |
| core skew, flat | <= 100 ps | 17.3 ps | 34.2 ps at SS, 34.3 ps at FF | 35.8 ps at SS, 36.0 ps at FF |
| skew in each shift group, flat | <= 100 ps | | group 0: 34.2 ps SS, 29.9 ps FF; groups 1 to 3: 17.5 ps SS, 11.7 ps FF | group 0: 35.8 ps SS, 32.6 ps FF; groups 1 to 3: 17.5 ps SS, 11.7 ps FF |
| shift group edge spacing, flat | >= 1 ns | | 1,150.7 ps at SS, 1,193.2 ps at FF | 1,148.9 ps at SS, 1,190.9 ps at FF |
| static IR drop, functional peak | 2.4% at workload power, split 0.4% / 2.0% | 0.28% (24.5 mW) | 1.25% (208.4 mW) | 1.25% (208.4 mW) |
| static IR drop, shift | the same | 0.034% (3.99 mW) | 0.21% (37.3 mW, each partition at its own shift power) | 0.21% (37.3 mW) |
| Vt mix | no LVT, SLVT <= 25% | LVT 0, SLVT 9.5% | LVT 0, SLVT 11.3% | LVT 0, SLVT 11.3% |
| scan chains | <= 250 flops, balanced 10% | 16 chains, 233-234 flops | 169 chains in all (41 the top's own), 233-234 flops, spread 0.43% | the same 169 chains, spread 0.43% |
| outline (goal) | 6,871 / 81,544 um2 | 6,870.7 um2 | 81,543 um2 | 81,543 um2, unchanged |
| intake | 4 fragments per cycle | 4.000 (workload window) | | |
| warp interval x width | <= 32 | 8.000 x 4 = 32 | | |
| release latency | <= 10 cycles | 9 cycles | | |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 |
| coverage, lines and branches | | 100% / 100% | 100% / 100% | 100% / 100% |
| synthesized cells | estimate 24,000 / 16,000 | 10,541 | 26,186 (110,514 in all, against 208,000) | 26,156 (110,297 in all) |
| sign-off | SIGNOFF PASS | PASS (28 checks) | PASS (29 checks) | PASS (30 checks, frozen included) |

The partition's 28 checks include the lock check, which compares the project with the specification's locked
files when that folder lies beside the checkout. Without it the lock check is not applicable and the partition
counts 27 checks; the release runs had it. The top's sign-off reports a clock skew of 241 ps over its own
registers. That figure counts the AXI divider, which by design runs about 235 ps ahead of the mean of the other
registers in func at SS so that the AXI registers behind it line up with the core's; the flat core skew leaves
the divider out as the clock's generator. The flow's hold repair in all three modes added 6,300 cells after the
clock tree and 4,223 after global routing, and the post-route ECO 37 cells on 37 chain inputs, which all met hold
before it (worst +8.1 ps, under the ECO's 20 ps margin).

Revision 2's ECO, from the frozen check of release run 3 against release 1.0's final layout:

| figure | revision 2 | goal and reason |
|---|---|---|
| registers whose next state changes | 52 | from the register comparison of both synthesis netlists |
| cells added | 408 | at most 570: the 285 cone gates and one buffer or delay cell each |
| cells removed | 444 | at most 444: the gates counted dead before the run |
| cells resized, moved | 0, 0 | moved at most 0: every cell of the release is locked |
| nets rerouted | 1,746 | at most 2,000: the first run rerouted 1,746 |
| ports, pins, pin order, outline, clock tree | unchanged | frozen |

`MERGE_WIDTH` is fixed at 4. A width of 5 or 6 cannot meet interval x width <= 32, because intake carries at
most four fragments per cycle, so the planned cell count was corrected instead: the design synthesizes to about
half of the 208,000-cell estimate. Nothing was added to reach the estimate.

## What is closed and what is open

Closed in release 1.1 (revision 2):
- Revision 2 signs off: SIGNOFF PASS in the whole run of its ECO configuration, with the frozen check against
  release 1.0's final layout (ports, pins, pin order, outline, clock tree and placement; only the removed gates
  are excepted), equivalence with the patched RTL's synthesis and the RTL check against the patched RTL. Its
  shift-workload power and IR run passes with the partitions at their shift power.
- The project's own checks pass on revision 2's final netlist (`make r2-checks`), and the cross-runs show that
  the revision's testbench fails on release 1.0 only in its new and changed checks, and the release's testbench on
  revision 2 only where it checks a changed rule (`make r2-bench-cross`).
- `make handoff` writes the views of both revisions, and revision 2's Liberty views pass their check against its
  flat timing.
- The run records no longer name the tools or quote their messages; those excerpts are in `tools/`.

Closed in release 1.0:
- Both levels sign off: SIGNOFF PASS in whole runs of `olu_bank` (28 checks) and then of `goby_olu` (29
  checks, levels included), with no pending row.
- The project's own checks pass on the final netlists: the shift simulation through all 169 chains of the top with
  its eight partitions, the four-state reset simulation, flat timing in every mode at SS and FF, insertion delay,
  core skew, skew within each shift group and group edge spacing, Vt mix, chain balance, partition utilization
  and channel widths.
- Skew within shift group 0: the AXI divider takes its clock through a clock mux of its own, padded in the scan
  modes (run record `runs/goby_olu/group0_skew.rst`).
- Shift hold is met by the flow's own repair, which times func, shift and capture at both corners; the
  post-route ECO pads what routing leaves under its 20 ps margin (`runs/goby_olu/shift_hold_flow.rst`).
- The shift constraints count the chain ports of groups 1 to 3 and `scan_en` from a partition's clock pin in every
  session.
- The AXI handshake outputs are 0 from the sixth core edge of a power-up or core reset, and the master sees no
  change at its clock edges. The testbench checks them at the ports in every reset run, and the four-state check
  judges them during and after the resets.
- Resets from a random start state: every chain is loaded in full with random data before both resets and before
  `rst_n` alone, at their minimum lengths, and `reset_core` starts from a random power-up state.
- The bank's admission and wake timing is settled in the interface specification and the model and checked cycle by
  cycle; partition mutants 11 and 105 are caught.
- The top's shift-workload IR counts each partition at its own shift power.
- The top's LEF abstract and its Liberty views at SS, TT and FF for `func`, checked against the routed top
  (`runs/goby_olu/views.rst`); `make handoff` builds every hand-off view with a manifest.
- CI runs coverage as well.

Open:
- In revision 2 a mutant of the core-side copy of `FLUSH_TIMEOUT`'s reset value survives. That value never
  reaches the flush timer, so no port can show it (`runs/mutants.rst`).
- Two mutants survive, each with its reason in `runs/mutants.rst`: top mutant 14 (a link row written on the falling
  edge, which a zero-delay simulation cannot tell apart) and partition mutant 22 (a reset that only a one-cycle
  reset would show, below the specification's reset length).
- The scan modes have no Liberty views. The chip times scan from the block's shift and capture constraints, as the
  integration notes say.
- The top's views are pessimistic on the AXI ports by 32 to 64 ps, the common clock path credit that a Liberty view
  cannot carry.

Observations on the tools: the sign-off command's mean arrival for a scan clock whose registers all sit inside
hardened partitions was seen at the partition pin for groups 1 and 2 and about 168 ps later for group 3. The shift
constraints count those ports from the partition pin with a 200 ps allowance, so every budget holds under either
reading, and nothing fails under it. The timing model of the layout tool leaves out the forwarded clock's arc and
keeps only one launch clock's early arcs at an output that two clocks drive; the view script closes both gaps.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the Python tests, the testbench, mutants and coverage of the partition and of the top through the sign-off
command (`signoff run --only lock,design,bench,mutants,coverage`), the partition's flow through global placement
with its floorplan, scan and constraint checks, the equivalence of the placed partition with its RTL, and `signoff
run --early` at both levels. With revision 2's function run as a third sign-off run, it passed in a fresh clone of
`1fc6b18` in 13 minutes on 15 cores, and of `c2fc24c` in 16 minutes while a release run shared the machine.

Other targets:
- `make signoff` rebuilds both levels to GDS, the top's shift-hold ECO included, runs the whole sign-off of the
  partition and of the top (recording their figures in `runs/signoff.csv`), the shift-workload power and IR of
  each, and the project's own checks (`make checks`). The same steps took 66 minutes from a clean checkout of
  release 1.0 (release run 2). The checks' own tests need the Python package `pytest` (`python3 -m pip install
  pytest`); nothing else beyond the installed tools.
- `make handoff`, after `make signoff`, writes and checks the top's LEF and Liberty views and collects in
  `build/handoff/` for the partition and the top: GDS, DEF, LEF, Liberty at SS, TT and FF, the final netlist, SPEF
  at each corner, the SDC of every mode, the chain and stagger-group tables, and the IR results of both workloads
  with drop maps. Its `MANIFEST.tsv` lists each file with the run and commit that made it.
- `make model` runs the Murphi ordering models (needs the Debian package `rumur`; not run in CI).
- `make bank-final`, `make top-final` and the stages before them build each level; every stage reruns only when
  the content of its inputs changes.

RTL freeze was declared at commit `2f07918`. Five later commits change the RTL, and each message names the
finding that called for it: the AXI handshake outputs through a core reset together with the divider's own clock
mux (one commit), two refinements of the AXI port enable, and two for the units' checks after a scan shift. The
RTL is locked. Revision 2's changes to `olu_csr` and to the testbench are now in `rtl/` and `tb/`, and its patches
are in git history at tag `v1.1`.

### Rebuilding releases 1.0 and 1.1

Each release is rebuilt from its tag in a clean clone, with an empty build folder:

    git checkout v1.0    # or v1.1
    make signoff

On `v1.1`, `make signoff` rebuilds release 1.0 and then revision 2's ECO on its routed top, and runs the sign-off
and the project's own checks of both tops and the cross-runs of both testbenches (141 minutes in release run 3).
`make handoff` then collects that tag's hand-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi ordering models |
| `tests/` | pytest cases; `tests/cases/` holds the inputs that the project generates |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock, routing, ECO and view scripts of each level and revision |
| `eco/` | revision 2's RTL and testbench patches and the expected failures of its cross-runs |
| `checks/`, `scripts/` | the project's own checks and the hand-off manifest |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

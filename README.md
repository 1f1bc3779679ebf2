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

Release 1.2 is commit `e84dcdf`, tagged `v1.2`. It is a new layout of the top with release 1.1's function,
partition, pins and outline, and with the hold and repair load of release 1.1's top taken out at its causes:
the top's scan chains are stitched again after the clock tree by leaf clock net, group 0's clock padding is
shared ahead of each trunk station's split, the flow's hold margins are derived from the measured gap to
sign-off, and the layout tool's cures against switching neighbours, which no limit asks for, are off. The run
record is `runs/goby_olu/hold_recovery.rst`. Revision 2's RTL and testbench changes are now the design in
`rtl/` and `tb/`. Release 1.2's figures come from one `make signoff` and one `make handoff` from a clean
checkout of `e84dcdf` with an empty build folder and the specification's locked files beside it (release run 6, 66 and 6 minutes).
Release run 5, on `38f83e0`, gave the same sign-off figures, but its hand-off stopped at the check of the
top's timing views, whose constraints `e84dcdf` corrects (`runs/goby_olu/views.rst`). Later commits change only
documents and run records.

Release 1.1 (commit `c2fc24c`, tag `v1.1`) is revision 2, a functional ECO on release 1.0's routed top that
changed `FLUSH_TIMEOUT`'s reset value, `CTRL.CLEAR` and `ID`. Release 1.0 (commit `dc23bb5`, tag `v1.0`) is
revision 1. Their figures below come from release runs 3 and 2, and both are rebuilt from their tags as the
last section says.

## Targets and results

The outlines follow the floorplan rules: the partition at 53% utilization and 1.48:1 comes to 68.04 x 100.98 um
(6,870.7 um2), and the top, from two rows of four partitions, a 40.2 um spine, a 25 um east cap, a 10 um west
strip and 9.72 um channels, to 336.69 x 242.19 um (81,543 um2). Both are within the specification's outline
goals. Figures that rest on the SRAMs' typical-only timing views are estimates. "Sign-off" is the sign-off
command's run, "flat" the project's own check across the hierarchy. The partition and release 1.2 come from
release run 6, release 1.1 from release run 3.

| target | limit | partition `olu_bank` | top, release 1.2 | top, release 1.1 |
|---|---|---|---|---|
| clock | 900 MHz (1.111 ns) | 1.111 ns | 1.111 ns | 1.111 ns |
| setup, every mode, SS, 5% OCV | >= 0 | +49.0 ps (sign-off, shift) | +84.7 ps (sign-off, func); flat +72.0 ps func, +97.1 ps shift | +85.2 ps (sign-off, func); flat +72.0 ps func, +97.4 ps shift |
| hold, every mode, SS and FF | >= 0 | +12.9 ps (sign-off, FF) | +9.7 ps (sign-off, FF, every mode); flat +13.8 ps (FF) | +10.5 ps (sign-off, FF, shift); flat +11.5 ps (FF) |
| insertion delay, flat | <= 595 ps | 174 ps inside the partition (SS) | 507.7 ps at SS, 329.5 ps at FF | 510.7 ps at SS, 327.5 ps at FF |
| core skew, flat | <= 100 ps | 17.3 ps | 33.4 ps at SS, 38.2 ps at FF | 35.8 ps at SS, 36.0 ps at FF |
| skew in each shift group, flat | <= 100 ps | | group 0: 33.5 ps SS, 36.3 ps FF; groups 1 to 3: 17.5 ps SS, 11.7 ps FF | group 0: 35.8 ps SS, 32.6 ps FF; groups 1 to 3: 17.5 ps SS, 11.7 ps FF |
| shift group edge spacing, flat | >= 1 ns | | 1,156.9 ps at SS, 1,193.2 ps at FF | 1,148.9 ps at SS, 1,190.9 ps at FF |
| static IR drop, functional peak | 2.4% at workload power, split 0.4% / 2.0% | 0.28% (24.5 mW) | 1.24% (207.3 mW) | 1.25% (208.4 mW) |
| static IR drop, shift | the same | 0.034% (3.99 mW) | 0.20% (36.9 mW, each partition at its own shift power) | 0.21% (37.3 mW) |
| Vt mix | no LVT, SLVT <= 25% | LVT 0, SLVT 9.5% | LVT 0, SLVT 12.2% | LVT 0, SLVT 11.3% |
| scan chains | <= 250 flops, balanced 10% | 16 chains, 233-234 flops | 169 chains in all (41 the top's own), 233-234 flops, spread 0.43% | the same 169 chains, spread 0.43% |
| outline (goal) | 6,871 / 81,544 um2 | 6,870.7 um2 | 81,543 um2, release 1.1's | 81,543 um2 |
| intake | 4 fragments per cycle | 4.000 (workload window) | | |
| warp interval x width | <= 32 | 8.000 x 4 = 32 | | |
| release latency | <= 10 cycles | 9 cycles | | |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 |
| coverage, lines and branches | | 100% / 100% | 100% / 100% | 100% / 100% |
| synthesized cells | estimate 24,000 / 16,000 | 10,541 | 26,156 (110,484 in all, against 208,000) | 26,156 (110,297 in all) |
| sign-off | SIGNOFF PASS | PASS (28 checks) | PASS (29 checks) | PASS (30 checks, frozen included) |

The partition's 28 checks include the lock check, which compares the project with the specification's locked
files when that folder lies beside the checkout. Without it the lock check is not applicable and the partition
counts 27 checks. The top's sign-off reports a clock skew of 260 ps over its own registers. That figure
counts the AXI divider, which by design runs ahead of the mean of the other registers so that the AXI registers
behind it line up with the core's; the flat core skew leaves the divider out as the clock's generator.

`MERGE_WIDTH` is fixed at 4. A width of 5 or 6 cannot meet interval x width <= 32, because intake carries at
most four fragments per cycle, so the planned cell count was corrected instead: the design synthesizes to about
half of the 208,000-cell estimate. Nothing was added to reach the estimate.

### Goals of release 1.2

The goals stand in the top's sign-off configuration (`signoff/goby_olu.toml`) with their reasons, and the hold
counts in `make checks` (`checks-cells`); the specification's limits do not change.

| goal | bound | release 1.2 | release 1.1 |
|---|---|---|---|
| top `cell_area_um2` | <= 6,900 um2 | 5,911.3 um2 | 7,336.0 um2 |
| functional peak `power_mw` | <= 208.42 mW | 207.33 mW | 208.42 mW |
| sign-off setup slack | >= +50 ps | +84.7 ps | +85.2 ps |
| sign-off hold slack, FF, every mode | >= +5 ps | +9.7 ps | +10.5 ps |
| hold buffers in all | <= 5,000 | 3,809 | 10,620 |
| hold buffers on scan links | <= 1,000 | 95 | 6,390 |
| outline, ports, pin places, pin order | release 1.1's | equal (abstracts compared) | |

The top's cells by class, from `scripts/cell_count.py` on the final netlists:

| class | release 1.1 | release 1.2 |
|---|---|---|
| synthesized | 25,747 | 25,856 |
| hold buffers (repair and post-route ECO) | 10,620 | 3,809 |
| design-repair buffers | 6,800 | 249 |
| timing-repair buffers | 6,188 | 5,247 |
| port buffers | 2,645 | 2,634 |
| clock trees | 1,518 | 1,245 |
| scan-enable tree | 1,140 | 439 |
| top cells in all | 55,006 | 39,542 |

## What is closed and what is open

Closed in release 1.2:
- Both levels sign off: SIGNOFF PASS in whole runs of `olu_bank` (28 checks) and then of `goby_olu` (29
  checks, levels and goals included), with no pending row, and every goal of the release is met.
- The top's chains are stitched again after the clock tree: 8,839 of 9,529 links join flops on one
  leaf clock net, and 67 of 9,570 scan links carry a hold buffer (4,163 in release 1.1).
  Chain lengths, ports and groups are unchanged, and the shift simulation passes through all 169 chains of the
  final netlist. The hand-off's chain tables follow the new order.
- Group 0's padding is shared per trunk station ahead of its register and gate taps; insertion delay, core skew,
  group skew and edge spacing stay within the specification's limits (table above).
- The flow's hold margins are derived from the gap between its timing and sign-off's at FF: 15 ps in the
  repairs, 14 ps in the post-route ECO and 24 ps there on paths from input ports (specification, section Hold
  margins). The ECO now pads every mode, not the partitions' chain inputs alone.
- Design-repair buffers are traced to their cause: 7,226 of them were the layout tool's cure against
  switching neighbours on nets over and into the partitions, which is now off. The timing-repair buffers that
  stay are setup repair on the spine, and the run record explains them with their count.
- The outline, ports, pin places and pin order are release 1.1's: the top's abstract compares equal to release
  1.1's (`make top-lef-compare RELEASE_LEF=...`, outline, 2,878 pins and 3,413 pin shapes), and the pins are
  fixed from a table of release 1.0's (`flow/goby_olu/pins_release.tsv`).
- Revision 2 is the design in `rtl/`, `tb/`, the specification, the interface specification and the model.
- `make handoff` writes the top's views, their check passes at SS, TT and FF, and the hand-off is collected.
  The check had failed in release run 5 on setup from `s_axi_aresetn`, 38.2 ps worse through the views at SS.
  The cause was the check's own constraints: its macro side gave the path into the core-clock port enable the
  AXI uncertainty, and its flat side the core clock's. Both sides now take the same rule.

Closed in earlier releases, and still so: the skew within shift group 0 (the divider's own clock mux), shift
hold in the flow's own repair in all three modes, the shift constraints' reference for groups 1 to 3, the AXI
handshake outputs through resets, resets from a random start state, the bank's admission and wake timing, the
top's shift-workload IR at the partitions' shift power, and the top's LEF and Liberty views with their check.

Open:
- A mutant of the core-side copy of `FLUSH_TIMEOUT`'s reset value survives, since that value never reaches the
  flush timer and no port can show it. It was made by hand for revision 2 and is not rerun by the sign-off
  command (`runs/mutants.rst`).
- Two drawn mutants survive, each with its reason in `runs/mutants.rst`: top mutant 14 (a link row written on the
  falling edge, which a zero-delay simulation cannot tell apart) and partition mutant 22 (a reset that only a
  one-cycle reset would show, below the specification's reset length).
- The scan modes have no Liberty views. The chip times scan from the block's shift and capture constraints, as
  the integration notes say.
- The top's views are pessimistic on the AXI ports by the common clock path credit that a Liberty view cannot
  carry (19 to 61 ps of credit at SS in release run 6).
- The flow's timing of the forwarded clock's hold, with two corners in one session, reads the slow corner's
  latency up to the divider; the post-route ECO leaves `axi_clk_out` to sign-off, which passes it.
- On the first layout of release 1.2, the flow read hold up to 19 ps later than sign-off on paths from input
  ports, and the post-route ECO keeps a 24 ps margin there. On the release layout that gap is at most 4.9 ps,
  below the register paths' 7.5 ps (`runs/goby_olu/hold_recovery.rst`), and the first figure is not explained.

Observations on the tools: the sign-off command's mean arrival for a scan clock whose registers all sit inside
hardened partitions was seen at the partition pin for groups 1 and 2 and about 168 ps later for group 3. The shift
constraints count those ports from the partition pin with a 200 ps allowance, so every budget holds under either
reading, and nothing fails under it. The timing model of the layout tool leaves out the forwarded clock's arc and
keeps only one launch clock's early arcs at an output that two clocks drive; the view script closes both gaps.
By default the layout tool's hold repair also pads ends that meet the margin narrowly (about 2,400 buffers on
this top), and its repair buffers nets over hardened blocks against crosstalk; `tools/` turns both off.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the Python tests, the testbench, mutants and coverage of the partition and of the top through the sign-off
command (`signoff run --only lock,design,bench,mutants,coverage`), the partition's flow through global placement
with its floorplan, scan and constraint checks, the equivalence of the placed partition with its RTL, and `signoff
run --early` at both levels. It passed in a fresh clone of `e84dcdf` with an empty HOME in 9 minutes on 15
cores.

The sign-off command (`signoff`, installed on the machine) is the project's sign-off and a tool that it needs;
the project writes no copy or test of its checks. The tools that the flow runs, and their versions, are listed
in `tools/README.rst`.

Other targets:
- `make signoff` rebuilds both levels to GDS, the top's hold ECO included, runs the whole sign-off of the
  partition and of the top (recording their figures in `runs/signoff.csv`), the shift-workload power and IR of
  each, and the project's own checks (`make checks`, the hold counts included). It took 66 minutes from a
  clean checkout (release run 6). The checks' own tests need the Python package `pytest` (`python3 -m pip install
  pytest`); nothing else beyond the installed tools.
- `make handoff`, after `make signoff`, writes and checks the top's LEF and Liberty views and collects in
  `build/handoff/` for the partition and the top: GDS, DEF, LEF, Liberty at SS, TT and FF, the final netlist, SPEF
  at each corner, the SDC of every mode, the chain and stagger-group tables, and the IR results of both workloads
  with drop maps. Its `MANIFEST.tsv` lists each file with the run and commit that made it. In release run 6 it
  took 6 minutes and collected 56 files.
- `make top-lef-compare RELEASE_LEF=FILE` compares the top's abstract with another release's, for example
  `build/goby_olu_r2/views/goby_olu.lef` of a `make r2-views` at tag `v1.1`.
- `make model` runs the Murphi ordering models (needs the Debian package `rumur`; not run in CI).
- `make bank-final`, `make top-final` and the stages before them build each level; every stage reruns only when
  the content of its inputs changes. `make top-pins-release RELEASE_DEF=FILE` writes the table of released pin
  places again from a final DEF of release 1.0.

RTL freeze was declared at commit `2f07918`. Five later commits change the RTL, and each message names the
finding that called for it: the AXI handshake outputs through a core reset together with the divider's own clock
mux (one commit), two refinements of the AXI port enable, and two for the units' checks after a scan shift. The
RTL is locked. Revision 2's changes to `olu_csr` and to the testbench are in `rtl/` and `tb/` since release 1.2,
and its patches are in git history at tag `v1.1`.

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
| `flow/` | floorplan, power grid, scan, clock, routing, ECO and view scripts of each level |
| `checks/`, `scripts/` | the project's own checks, the cell count, the abstract comparison and the hand-off manifest |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

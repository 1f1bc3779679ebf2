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

## Targets and results

RTL freeze is declared at commit `2f07918`: every later change is in constraints, layout scripts, the testbench
and the documents. The outlines follow the floorplan rules: the partition at 53% utilization and 1.48:1 comes to
68.04 x 100.98 um (6,870.7 um2), and the top, from two rows of four partitions, a 40.2 um spine, a 25 um east cap,
a 10 um west strip and 9.72 um channels, to 336.7 x 242.2 um (81,543 um2).

Figures come from the runs named in the run table in `runs/`, at commit `1d934c5`: the partition's whole sign-off run
(SIGNOFF PASS), the top's whole sign-off run on the ECO'd database (SIGNOFF PASS), and the project's flat checks on the same
routed databases. Figures that rest on the SRAMs' typical-only timing views are estimates.

| target | limit | partition `olu_bank` | top `goby_olu` |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) | 1.111 ns | 1.111 ns |
| setup, every mode, SS, 5% OCV | >= 0 | +49.0 ps | +76.3 ps (shift), +100.0 ps (func); flat +72.0 ps func, +84.7 ps shift |
| hold, every mode, SS and FF | >= 0 | +12.9 ps (FF) | +2.9 ps worst, +11.5 ps func at FF; flat +1.85 ps (shift, FF) |
| insertion delay, flat | <= 595 ps | 174 ps inside the partition (SS) | 522.5 ps at SS, 328.0 ps at FF |
| core skew, flat | <= 100 ps | 17.3 ps | 34.5 ps at SS, 37.3 ps at FF |
| skew in each shift group | <= 100 ps | | groups 1 to 3: 17.5 ps; group 0: 237.1 ps at SS, 150.2 ps at FF (open) |
| shift group edge spacing | >= 1 ns | | 1,152 ps at SS, 1,192 ps at FF |
| static IR drop, functional peak | 2.4% at workload power, split 0.4% / 2.0% | 0.28% | 1.25% |
| static IR drop, shift | the same | 0.035% (4.1 mW) | 1.22%, with each partition at its functional-peak power, so an upper bound |
| Vt mix | no LVT, SLVT <= 25% | LVT 0, SLVT 9.5% | LVT 0, SLVT 10.7% |
| scan chains | <= 250 flops, balanced 10% | 16 chains, 233-234 flops | 169 chains in all, 233-234 flops, spread 0.43% |
| intake | 4 fragments per cycle | 4.000 (workload window) | |
| warp interval x width | <= 32 | 8.000 x 4 = 32 | |
| release latency | <= 10 cycles | 9 cycles | |
| synthesized cells | estimate 24,000 / 16,000 | 10,541 | 26,128 (110,456 in all, against 208,000) |
| sign-off | SIGNOFF PASS | PASS (27 checks) | PASS (29 checks) |

`MERGE_WIDTH` is fixed at 4. A width of 5 or 6 cannot meet interval x width <= 32, because intake carries at
most four fragments per cycle, so the planned cell count was corrected instead: the design synthesizes to about
half of the 208,000-cell estimate. Nothing was added to reach the estimate.

## What is closed and what is open

Closed:
- `olu_bank` signs off: SIGNOFF PASS in a whole run of the routed partition (bench, coverage, 28 of 30 and
  19 of 20 mutants, gate-level simulation, equivalence, crossings, timing in func, shift and capture at SS, TT
  and FF, clocks, electrical, placement, routing, grid, power, IR, DRC and LVS). Its shift-workload IR passes too.
- The testbench passes all twelve runs on the RTL and the netlists and meets the throughput and latency goals.
  Top-level mutants: 29 of 30 and 20 of 20.
- Both ordering models (`make model`) pass; their counterexamples for broken rules are directed tests.
- The project's own checks on the final netlists: the shift simulation through all 169 chains of the top with
  its eight partitions, the four-state reset simulation, flat timing in every mode at SS and FF, insertion delay,
  core skew and group edge spacing, Vt mix, chain balance, partition utilization and channel widths.
- `goby_olu` signs off: SIGNOFF PASS in a whole run of the routed top on the partition's views, after the
  partition's passing run on the same GDS and RTL (levels), with IR drop 1.25% at 208 mW in the functional peak,
  no router or DRC violation, and 29 of 30 and 20 of 20 mutants. The shift-mode hold of the chain inputs of
  groups 1 to 3 was closed by a scripted ECO on the routed database (`make top-eco`, 155 cells on 84 nets).

Open (the first stands in `signoff/pending` with its figure):
- Skew within shift group 0 is 237.1 ps at SS and 150.2 ps at FF, against 100 ps. The AXI divider and the AXI
  registers sit early in the scan modes, where the divider is a plain scan register; groups 1 to 3 read 17.5 ps.
- At power-up with both resets asserted, the AXI slave's outputs are unknown until the AXI clock runs, about
  five core cycles after `rst_n` rises, because the divider stops that clock during a core reset. The four-state
  check judges the state after both resets, where every control output is known.
- The top's own LEF abstract and Liberty timing views for chip integration are not built yet.
- Four mutants survive, each with its reason in the mutant run record in `runs/` (a link row written on the falling edge, a
  reset that only a one-cycle reset would show, and two that only delay a fragment by a cycle).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make check

It runs the Python tests, the testbench and mutants at both levels through the sign-off command
(`signoff run --only lock,design,bench,mutants`), the partition's flow through global placement with its
floorplan, scan and constraint checks, the equivalence of the placed partition with its RTL, and
`signoff run --early` at both levels. It takes about 17 minutes on 15 cores.

Other targets:
- `make signoff` rebuilds both levels to GDS and runs the whole sign-off of the partition, then of the top,
  and the project's own checks (`make checks`).
- `make handoff` collects the hand-off views in `build/handoff/`: GDS, netlist, SPEF, DEF and SDC of both
  levels, the partition's LEF and Liberty views, the chain and stagger-group tables, and the IR results of both
  workloads from the sign-off runs. The top's own LEF abstract and timing views are not written yet.
- `make model` runs the Murphi ordering models (needs the Debian package `rumur`; not run in CI).
- `make bank-final`, `make top-final` and the stages before them build each level; every stage reruns only
  when the content of its inputs changes.

`build/` may be a link to a folder outside the checkout. The project needs the installed `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, and the tools listed in
the tools notes in `tools/`, which also say which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi ordering models |
| `tests/` | pytest cases; `tests/cases/` holds the inputs that the project generates |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock, routing and ECO scripts of each level |
| `checks/`, `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

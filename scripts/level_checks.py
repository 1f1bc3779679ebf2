#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import netlist_graph as graph

SLVT_SHARE = 0.25
CHAIN_LIMIT = 250
CHAIN_SPREAD = 0.10
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT_UM = 10.0


class Outcome:
    def __init__(self):
        self.misses = []

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def miss(self, text):
        self.misses.append(text)
        print(f"miss: {text}")

    def finish(self):
        print("FAIL" if self.misses else "PASS")
        return 1 if self.misses else 0


def platform_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(folder, name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef")]


# VT MIX
def check_vt(outcome, level, path):
    modules = graph.read_design([path])
    counts = collections.Counter()
    for module in modules.values():
        for master, _ in module.instances.values():
            if graph.PHYSICAL_ONLY.match(master) or master in modules:
                continue
            vt = graph.vt_of(master)
            if vt:
                counts[vt] += 1
    total = sum(counts.values())
    share = counts["SLVT"] / total if total else 0.0
    outcome.figure(f"{level}_cells", total)
    outcome.figure(f"{level}_lvt_cells", counts["LVT"])
    outcome.figure(f"{level}_slvt_pct", f"{100 * share:.2f}")
    if total == 0:
        outcome.miss(f"{level}: no standard cell in {path}")
    if counts["LVT"]:
        outcome.miss(f"{level}: {counts['LVT']} LVT cells")
    if share > SLVT_SHARE:
        outcome.miss(f"{level}: SLVT is {100 * share:.1f}% of cells, over {100 * SLVT_SHARE:.0f}%")


# CHAIN BALANCE
def check_chains(outcome, path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "chain" not in header or "length" not in header:
            raise ValueError(f"{path} is not a chain table")
        for number, line in enumerate(handle, 2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                lengths[int(fields["chain"])] = int(fields["length"])
            except (KeyError, ValueError):
                raise ValueError(f"{path}:{number}: unreadable row")
    if not lengths:
        outcome.miss(f"{path} lists no chain")
        return
    longest = max(lengths.values())
    shortest = min(lengths.values())
    spread = (longest - shortest) / longest if longest else 1.0
    outcome.figure("chain_count", len(lengths))
    outcome.figure("chain_longest", longest)
    outcome.figure("chain_shortest", shortest)
    outcome.figure("chain_spread_pct", f"{100 * spread:.2f}")
    if longest > CHAIN_LIMIT:
        outcome.miss(f"longest chain holds {longest} flops, over {CHAIN_LIMIT}")
    if spread > CHAIN_SPREAD:
        empty = sorted(chain for chain, length in lengths.items() if length == 0)
        detail = f" ({len(empty)} chains empty, from {empty[0]})" if empty else ""
        outcome.miss(f"chains of {shortest} to {longest} flops differ by {100 * spread:.1f}%, over "
                     f"{100 * CHAIN_SPREAD:.0f}%{detail}")


# UTILIZATION
def core_area_um2(design):
    # Rows are cut around the macros, so the core is the box around every row.
    if len(design.rows) < 2:
        raise ValueError("the DEF has fewer than two ROW statements")
    ys = sorted({y for _, y, _, _ in design.rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    left = min(x for x, _, _, _ in design.rows)
    right = max(x + count * step for x, _, count, step in design.rows)
    bottom = ys[0]
    top = ys[-1] + row_height
    return (right - left) * (top - bottom) / design.dbu ** 2


def check_utilization(outcome, path, lef_paths):
    modules = graph.read_def(path)
    design = next(iter(modules.values()))
    lefs = graph.read_lef(lef_paths)
    core = core_area_um2(design)
    area = 0.0
    missing = set()
    for master, _ in design.instances.values():
        if graph.PHYSICAL_ONLY.match(master):
            continue
        size = lefs.get(master, {}).get("size")
        if size is None:
            missing.add(master)
            continue
        area += size[0] * size[1]
    if missing:
        raise ValueError(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
    utilization = 100.0 * area / core
    outcome.figure("partition_core_um2", f"{core:.1f}")
    outcome.figure("partition_utilization_pct", f"{utilization:.2f}")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        outcome.miss(f"utilization {utilization:.1f}% at floorplan, target {UTILIZATION:.0f}% "
                     f"+/- {UTILIZATION_TOLERANCE:.0f}")


# CHANNELS
def check_channels(outcome, path, lef_paths, block):
    modules = graph.read_def(path)
    design = next(iter(modules.values()))
    lefs = graph.read_lef(lef_paths)
    if block not in lefs or lefs[block]["size"] is None:
        raise ValueError(f"no LEF size for {block}")
    width, height = lefs[block]["size"]
    boxes = []
    for name, (master, _) in design.instances.items():
        if master != block:
            continue
        if name not in design.placements:
            raise ValueError(f"{name} is not placed")
        x, y, orient = design.placements[name]
        x, y = x / design.dbu, y / design.dbu
        if orient in ("E", "W", "FE", "FW"):
            boxes.append((name, x, y, x + height, y + width))
        else:
            boxes.append((name, x, y, x + width, y + height))
    if len(boxes) < 2:
        raise ValueError(f"{len(boxes)} instances of {block} in {path}")
    gaps = []
    for name, x0, y0, x1, y1 in boxes:
        # The nearest partition to the east that shares some of this one's height.
        east = [(ox0 - x1, other) for other, ox0, oy0, ox1, oy1 in boxes
                if other != name and ox0 >= x0 and oy0 < y1 and oy1 > y0 and ox0 > x0]
        if east:
            gap, other = min(east)
            gaps.append((gap, name, other))
    outcome.figure("channel_count", len(gaps))
    if not gaps:
        outcome.miss("no two partitions side by side")
        return
    widest = max(gaps)
    narrowest = min(gaps)
    outcome.figure("channel_widest_um", f"{widest[0]:.3f}")
    outcome.figure("channel_narrowest_um", f"{narrowest[0]:.3f}")
    for gap, name, other in gaps:
        if gap > CHANNEL_LIMIT_UM:
            outcome.miss(f"channel between {name} and {other} is {gap:.3f} um, over {CHANNEL_LIMIT_UM:.0f} um")
        if gap < 0:
            outcome.miss(f"{name} and {other} overlap by {-gap:.3f} um")


def main():
    parser = argparse.ArgumentParser(description="Vt mix, chain balance, utilization and channel checks.")
    parser.add_argument("--vt", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist or DEF of a level for the Vt mix")
    parser.add_argument("--chains", help="chain table of the whole block")
    parser.add_argument("--floorplan", help="partition DEF at floorplan")
    parser.add_argument("--top-def", help="top DEF with the partitions placed")
    parser.add_argument("--block", default="olu_bank", help="partition master in the top DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and SRAMs)")
    args = parser.parse_args()
    if not (args.vt or args.chains or args.floorplan or args.top_def):
        parser.error("nothing to check")
    lef_paths = args.lef if args.lef is not None else platform_lefs()

    outcome = Outcome()
    try:
        for item in args.vt:
            level, path = item.split("=", 1)
            check_vt(outcome, level, path)
        if args.chains:
            check_chains(outcome, args.chains)
        if args.floorplan:
            check_utilization(outcome, args.floorplan, lef_paths)
        if args.top_def:
            check_channels(outcome, args.top_def, lef_paths, args.block)
    except (OSError, ValueError, graph.ParseError) as error:
        outcome.miss(f"cannot run: {error}")
    return outcome.finish()


if __name__ == "__main__":
    sys.exit(main())

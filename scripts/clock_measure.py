#!/usr/bin/env python3
import collections
import re
import sys
import time

import flat_views
import spare_names

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
GROUP_SPACING_PS = 1000.0
GROUPS = 4
SCAN_PERIOD_PS = 10000.0


def read_arrivals(output):
    """Clock offsets and, per register clock pin, (cell, clocks, early, late) of its rising edge."""
    offsets = {}
    for match in re.finditer(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)(?:\s+\(generated\))?\s*$", output, re.M):
        offsets[match.group(1)] = float(match.group(3))
    pins = {}
    for line in output.splitlines():
        if not line.startswith("ARRIVAL "):
            continue
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f"unreadable line: {line}")
        _, pin, cell, clock, early, late = fields
        entry = pins.setdefault(pin, [cell, [], None, None])
        if clock != "-":
            entry[1].append(clock)
        if early != "-" and late != "-":
            entry[2], entry[3] = float(early), float(late)
    pins = {pin: tuple(entry) for pin, entry in pins.items()}
    generators = set(re.findall(r"^GENERATOR (\S+) ", output, re.M))
    for pin in generators & set(pins):
        cell, clocks, early, late = pins[pin]
        pins[pin] = (cell, clocks, early, late, "generator")
    return offsets, pins


def read_spares(output):
    """The (name, cell) of every spare cell that the session listed."""
    spares = []
    for line in output.splitlines():
        if line.startswith("SPARE "):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"unreadable line: {line}")
            spares.append((fields[1], fields[2]))
    total = re.search(r"^SPARES (\d+)$", output, re.M)
    if not total:
        raise ValueError("no list of spare cells")
    if int(total.group(1)) != len(spares):
        raise ValueError(f"{len(spares)} spare cells listed of {total.group(1)}")
    return spares


def is_macro(cell):
    return cell.startswith("fake")


def judge(name, mode, offsets, pins, core_clock="clk", spares=()):
    """Figures and misses of one session's register clock arrivals."""
    figures = []
    misses = []
    # The spare registers' clocks are tied low, so their clock pins are set aside.
    rule = spare_names.Spares(spares)
    misses += [f"{name}: spare registers: {fault}" for fault in rule.faults]
    set_aside = {pin for pin in pins if pin.rpartition("/")[0] in rule.registers}
    clocked = sorted(pin for pin in set_aside if pins[pin][1])
    if clocked:
        misses.append(f"{name}: {len(clocked)} spare register clock pins have a clock, such as {clocked[0]}")
    figures.append((f"clock_{name}_spare_pins_set_aside", len(set_aside)))
    pins = {pin: entry for pin, entry in pins.items() if pin not in set_aside}
    # Latencies are taken without the clock's waveform offset. Skew uses the
    # midpoint of early and late arrival, which takes the derates out;
    # insertion and spacing use the derated late and early arrivals.
    generators = {pin for pin, entry in pins.items() if entry[4:] == ("generator",)}
    pins = {pin: entry[:4] for pin, entry in pins.items() if pin not in generators}
    unclocked = [pin for pin, (cell, clocks, early, late) in pins.items() if not clocks]
    unread = [pin for pin, (cell, clocks, early, late) in pins.items() if clocks and early is None]
    shared = [pin for pin, (cell, clocks, early, late) in pins.items() if len(clocks) > 1]
    figures.append((f"clock_{name}_register_pins", len(pins)))
    figures.append((f"clock_{name}_generator_pins", len(generators)))
    figures.append((f"clock_{name}_unclocked_pins", len(unclocked)))
    if not pins:
        misses.append(f"{name}: no register clock pin")
        return figures, misses
    if unclocked:
        misses.append(f"{name}: {len(unclocked)} register clock pins have no clock, such as {unclocked[0]}")
    if unread:
        misses.append(f"{name}: {len(unread)} register clock pins have no rising-edge arrival, such as {unread[0]}")
    if shared:
        misses.append(f"{name}: {len(shared)} register clock pins have several clocks, such as {shared[0]}")
    by_clock = collections.defaultdict(list)
    unknown = set()
    for pin, (cell, clocks, early, late) in pins.items():
        if len(clocks) == 1 and early is not None:
            if clocks[0] not in offsets:
                unknown.add(clocks[0])
                continue
            offset = offsets[clocks[0]]
            by_clock[clocks[0]].append((pin, cell, early - offset, late - offset))
    for clock in sorted(unknown):
        misses.append(f"{name}: clock {clock} has no waveform")

    if mode == "func":
        core = [item for item in by_clock.get(core_clock, []) if not is_macro(item[1])]
        every = [item for items in by_clock.values() for item in items]
        if not core:
            misses.append(f"{name}: no register on {core_clock}")
            return figures, misses
        insertion = max(every, key=lambda item: item[3])
        middle = [(item[2] + item[3]) / 2 for item in core]
        skew = max(middle) - min(middle)
        figures.append((f"clock_{name}_insertion_late_ps", f"{insertion[3]:.1f}"))
        figures.append((f"clock_{name}_insertion_nominal_ps", f"{max((i[2] + i[3]) / 2 for i in every):.1f}"))
        figures.append((f"clock_{name}_core_skew_ps", f"{skew:.1f}"))
        for clock, items in sorted(by_clock.items()):
            values = [(item[2] + item[3]) / 2 for item in items]
            figures.append((f"clock_{name}_{clock}_latency_min_ps", f"{min(values):.1f}"))
            figures.append((f"clock_{name}_{clock}_latency_max_ps", f"{max(values):.1f}"))
        if insertion[3] > INSERTION_LIMIT_PS:
            misses.append(f"{name}: insertion {insertion[3]:.1f} ps at {insertion[0]}, over {INSERTION_LIMIT_PS:.0f}")
        if skew > SKEW_LIMIT_PS:
            misses.append(f"{name}: core skew {skew:.1f} ps, over {SKEW_LIMIT_PS:.0f}")
        return figures, misses

    latest = {}
    earliest = {}
    for group in range(GROUPS):
        clock = f"scan_clk{group}"
        items = [item for item in by_clock.get(clock, []) if not is_macro(item[1])]
        if not items:
            misses.append(f"{name}: no register on {clock}")
            continue
        middle = [(item[2] + item[3]) / 2 for item in items]
        skew = max(middle) - min(middle)
        latest[group] = offsets[clock] + max(item[3] for item in items)
        earliest[group] = offsets[clock] + min(item[2] for item in items)
        figures.append((f"clock_{name}_group{group}_registers", len(items)))
        figures.append((f"clock_{name}_group{group}_skew_ps", f"{skew:.1f}"))
        if skew > SKEW_LIMIT_PS:
            misses.append(f"{name}: skew in group {group} {skew:.1f} ps, over {SKEW_LIMIT_PS:.0f}")
    for group in range(GROUPS):
        following = (group + 1) % GROUPS
        if group not in latest or following not in earliest:
            continue
        wrap = SCAN_PERIOD_PS if following == 0 else 0.0
        spacing = earliest[following] + wrap - latest[group]
        figures.append((f"clock_{name}_spacing_{group}_{following}_ps", f"{spacing:.1f}"))
        if spacing < GROUP_SPACING_PS:
            misses.append(f"{name}: group {following} edge only {spacing:.1f} ps after group {group}")
    return figures, misses


def main():
    parser = flat_views.parser("Clock insertion, skew and stagger spacing across the hierarchy.")
    parser.add_argument("--core-clock", default="clk")
    args = parser.parse_args()

    if flat_views.report_missing(args):
        return 1

    started = time.time()
    runs = [(mode, corner, extraction) for extraction in flat_views.extractions(args)
            for mode in ("func", "shift") for corner in args.corners]
    results = flat_views.run_all(args, runs, "clocks")
    misses = []
    for name, mode, corner, extraction, output, log in flat_views.completed(results, runs, misses):
        try:
            offsets, pins = read_arrivals(output)
            spares = read_spares(output)
        except ValueError as error:
            misses.append(f"{name}: {error}")
            continue

        figures, found = judge(name, mode, offsets, pins, args.core_clock, spares)
        annotation, faults = flat_views.parasitic_misses(name, output)
        figures += [(f"clock_{label}", value) for label, value in annotation]
        for label, value in figures:
            print(f"FIGURE {label} {value}")
        # The flow's SPEF is measured for comparison only.
        misses += (found if extraction == "signoff" else []) + faults

    print(f"FIGURE clock_measure_s {time.time() - started:.0f}")
    if args.no_parasitics:
        misses.append("measured without parasitics, so the figures are estimates")
    for text in misses[:30]:
        print(f"miss: {text}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import re
import sys
import time

import flat_views

MODES = ("func", "shift", "capture")
NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?|INF|-INF)"


def figure(text, pattern):
    match = re.search(pattern, text, re.M)
    if not match:
        return None
    value = match.group(1)
    return float("inf") if value == "INF" else float("-inf") if value == "-INF" else float(value)


def judge(name, output):
    """Figures and misses of one session's log."""
    setup = figure(output, rf"^worst slack max {NUMBER}")
    total = figure(output, rf"^tns max {NUMBER}")
    hold = figure(output, rf"^worst slack min {NUMBER}")
    if setup is None or total is None or hold is None:
        return [], [f"{name}: no slack figures"]
    figures = [(f"flat_{name}_wns_ps", f"{setup:.2f}"), (f"flat_{name}_tns_ps", f"{total:.2f}"),
               (f"flat_{name}_hold_ps", f"{hold:.2f}")]
    # Register-to-register slack is printed for diagnosis and takes no part in the verdict.
    for delay, label in (("max", "register_wns"), ("min", "register_hold")):
        value = figure(output, rf"^registers slack {delay} {NUMBER}")
        if value is not None and abs(value) != float("inf"):
            figures.append((f"flat_{name}_{label}_ps", f"{value:.2f}"))
    misses = []
    for label, value in (("setup WNS", setup), ("setup TNS", total), ("worst hold", hold)):
        if value < 0:
            misses.append(f"{name}: {label} {value:.2f} ps")
        elif value == float("inf"):
            misses.append(f"{name}: {label} is unconstrained")
    return figures, misses


def worst_paths(output):
    """Start and end of the worst setup and hold path, where the session found one."""
    paths = {}
    for delay, label in (("max", "setup"), ("min", "hold")):
        match = re.search(rf"^worst path {delay} (\S+) (\S+)$", output, re.M)
        if match:
            paths[label] = match.groups()
    return paths


def session(name, extraction, output):
    """Figures, paths and misses of one session. The flow's SPEF is timed for comparison only,
    so its slack is no miss, while a session that gave no figures is."""
    figures, misses = judge(name, output)
    if extraction != "signoff":
        misses = [text for text in misses if text.endswith("no slack figures")]
    found, faults = flat_views.parasitic_misses(name, output)
    figures += [(f"flat_{label}", value) for label, value in found]
    return figures, worst_paths(output), misses + faults


def table(rows):
    """Setup and hold of each mode and corner, sign-off's extraction beside the flow's."""
    lines = [f"{'mode':8s} {'corner':6s} {'setup ps':>10s} {'flow':>10s} {'hold ps':>10s} {'flow':>10s}"]
    for (mode, corner), values in rows.items():
        cells = [values.get(key, "-") for key in ("signoff_setup", "flow_setup", "signoff_hold", "flow_hold")]
        lines.append(f"{mode:8s} {corner:6s} " + " ".join(f"{cell:>10s}" for cell in cells))
    return lines


def main():
    parser = flat_views.parser("Setup and hold across the hierarchy, one sta session a mode, corner and extraction.")
    parser.add_argument("--modes", nargs="*", default=list(MODES), choices=MODES)
    args = parser.parse_args()

    if flat_views.report_missing(args):
        return 1

    started = time.time()
    runs = [(mode, corner, extraction) for extraction in flat_views.extractions(args)
            for mode in args.modes for corner in args.corners]
    results = flat_views.run_all(args, runs, "timing")
    misses = []
    rows = {(mode, corner): {} for mode in args.modes for corner in args.corners}
    for name, mode, corner, extraction, output, log in flat_views.completed(results, runs, misses):
        figures, paths, found = session(name, extraction, output)
        for label, value in figures:
            print(f"FIGURE {label} {value}")
        for kind, (start, end) in paths.items():
            print(f"path {name} {kind}: {start} to {end}")
        values = dict(figures)
        rows[(mode, corner)][f"{extraction}_setup"] = values.get(f"flat_{name}_wns_ps", "-")
        rows[(mode, corner)][f"{extraction}_hold"] = values.get(f"flat_{name}_hold_ps", "-")
        misses += [f"{text}, see {log}" for text in found]
    print(f"FIGURE flat_timing_s {time.time() - started:.0f}")
    # The verdict reads sign-off's extraction, and the flow's columns show how far its own SPEF reads from it.
    for line in table(rows):
        print(line)
    if args.no_parasitics:
        misses.append("timed without parasitics, so the figures are estimates")
    for text in misses:
        print(f"miss: {text}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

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


def main():
    parser = flat_views.parser("Setup and hold across the hierarchy, one sta session a mode and corner.")
    parser.add_argument("--modes", nargs="*", default=list(MODES), choices=MODES)
    args = parser.parse_args()

    if flat_views.report_missing(args):
        return 1

    started = time.time()
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = flat_views.run_all(args, runs, "timing")
    misses = []
    for name, mode, output, log in flat_views.completed(results, runs, misses):
        figures, found = judge(name, output)
        for label, value in figures:
            print(f"FIGURE {label} {value}")
        misses += [f"{text}, see {log}" for text in found]
    print(f"FIGURE flat_timing_s {time.time() - started:.0f}")
    if args.no_parasitics:
        misses.append("timed without parasitics, so the figures are estimates")
    for text in misses:
        print(f"miss: {text}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

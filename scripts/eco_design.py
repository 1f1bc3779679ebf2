#!/usr/bin/env python3
"""Design description of a revision: the release's, read from its patched copies."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the release's design description")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--bench", help="JSON object of bench keys that the revision replaces")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target for a speed grade")
    parser.add_argument("--flow", nargs=2, metavar=("CONFIG", "SDC"), help="the grade's flow configuration and SDC")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    source = Path(args.source)

    def moved(path):
        first = Path(path).parts[0]
        if first in ("rtl", "tb"):
            copy = source / path
            if not copy.is_file():
                raise SystemExit(f"eco_design: {copy} is missing")
            return str(copy)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if args.bench:
        changes = json.loads(Path(args.bench).read_text())
        for key, value in changes.items():
            if key not in design["bench"]:
                raise SystemExit(f"eco_design: the bench has no key {key}")
            design["bench"][key] = value
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            raise SystemExit(f"eco_design: the design has no clock {port}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.flow:
        design["flow"] = {"config": args.flow[0], "sdc": [args.flow[1]]}
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Sources, test list and verdict of the cross-runs between release 1.0 and revision 2."""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

FAILED_CHECK = re.compile(r"^BENCH FAIL (\w+): (.*) \(cycle \d+\)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL \d+ errors)$")


def design_files(args):
    design = json.loads(open(args.design).read())
    files = design["files"]
    if args.without_top:
        top = [path for path in files if os.path.basename(path) == design["top"] + ".sv"]
        if len(top) != 1:
            raise SystemExit(f"r2_cross: no single file of {design['top']} in {args.design}")
        files = [path for path in files if path not in top]
    print(" ".join(files))


def tests(args):
    design = json.loads(open(args.design).read())
    for plusargs in design["bench"]["plusargs"]:
        name = re.search(r"\+test=(\w+)", plusargs)
        if not name:
            raise SystemExit(f"r2_cross: no +test= in {plusargs!r}")
        print(name.group(1), plusargs)


def cells(args):
    import scan_shift

    models = scan_shift.build_cell_models(os.path.join(args.work, "cells"))
    copy = os.path.join(args.work, os.path.basename(args.netlist))
    renamed = scan_shift.rename_clashes(args.netlist, copy)
    print(f"r2_cross: cell models {' '.join(models)}, netlist copy {copy} ({renamed} instances renamed)")


def compare(args):
    """Every test's log must end with a verdict, and the failed checks of all
    logs must be exactly the expected ones, as many times each."""
    design = json.loads(open(args.design).read())
    names = [re.search(r"\+test=(\w+)", plusargs).group(1) for plusargs in design["bench"]["plusargs"]]
    misses = []
    seen = collections.Counter()
    for name in names:
        path = os.path.join(args.logs, f"{name}.log")
        if not os.path.exists(path):
            misses.append(f"{name}: no log")
            continue
        lines = open(path, errors="replace").read().splitlines()
        if not any(VERDICT.match(line) for line in lines):
            misses.append(f"{name}: the run ended without a verdict, see {path}")
        for line in lines:
            match = FAILED_CHECK.match(line)
            if match:
                seen[f"{match.group(1)}: {match.group(2)}"] += 1

    expected = collections.Counter(line.strip() for line in open(args.expected)
                                   if line.strip() and not line.startswith("#"))
    for check in sorted((seen - expected).elements()):
        misses.append(f"unexpected failure {check}")
    for check in sorted((expected - seen).elements()):
        misses.append(f"expected failure missing {check}")

    print(f"r2_cross {args.label}: {sum(seen.values())} failed checks in {len(names)} tests, "
          f"{sum(expected.values())} expected")
    for miss in misses:
        print(f"miss: {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files_command = commands.add_parser("files", help="the design's RTL files")
    files_command.add_argument("design")
    files_command.add_argument("--without-top", action="store_true", help="leave out the top's own file")

    tests_command = commands.add_parser("tests", help="name and plusargs of each bench run")
    tests_command.add_argument("design")

    cells_command = commands.add_parser("cells", help="cell models and a copy of a netlist")
    cells_command.add_argument("netlist")
    cells_command.add_argument("--work", required=True)

    compare_command = commands.add_parser("compare", help="failed checks against the expected ones")
    compare_command.add_argument("logs")
    compare_command.add_argument("expected")
    compare_command.add_argument("--design", required=True)
    compare_command.add_argument("--label", required=True)

    args = parser.parse_args()
    if args.command == "files":
        design_files(args)
    elif args.command == "tests":
        tests(args)
    elif args.command == "cells":
        cells(args)
    else:
        return compare(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Sources, test list and verdict of the cross-runs between release 1.3 and revision 3."""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

FAILED_CHECK = re.compile(r"^BENCH FAIL (\w+): (.*) \(cycle \d+\)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL \d+ errors)$")


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


def test_runs(design):
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = re.search(r"\+test=(\w+)", plusargs)
        if not name:
            raise SystemExit(f"r3_cross: no +test= in {plusargs!r}")
        runs.append((name.group(1), plusargs))
    names = [name for name, _ in runs]
    if len(set(names)) != len(names):
        raise SystemExit("r3_cross: two bench runs share a test name, so their logs would clash")
    return runs


def design_files(args):
    design = read_design(args.design)
    files = design["files"]
    if args.without_top:
        top = [path for path in files if os.path.basename(path) == design["top"] + ".sv"]
        if len(top) != 1:
            raise SystemExit(f"r3_cross: no single file of {design['top']} in {args.design}")
        files = [path for path in files if path not in top]
    print(" ".join(files))


def tests(args):
    for name, plusargs in test_runs(read_design(args.design)):
        print(name, plusargs)


def cells(args):
    import scan_shift

    models = scan_shift.build_cell_models(os.path.join(args.work, "cells"))
    print(f"r3_cross: cell models {' '.join(models)}")
    if args.netlist:
        copy = os.path.join(args.work, os.path.basename(args.netlist))
        renamed = scan_shift.rename_clashes(args.netlist, copy)
        print(f"r3_cross: netlist copy {copy} ({renamed} instances renamed)")


def read_expected(path):
    checks = collections.Counter()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                checks[line] += 1
    return checks


def compare(args):
    """Every test's log must end with a verdict and hold no simulator error but
    those of the bench's own failed checks, and those must be exactly the
    expected ones, as many times each."""
    error_line = re.compile(args.error_line)
    names = [name for name, _ in test_runs(read_design(args.design))]
    misses = []
    seen = collections.Counter()
    for name in names:
        path = os.path.join(args.logs, f"{name}.log")
        if not os.path.exists(path):
            misses.append(f"{name}: no log")
            continue
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        verdicts = [line for line in lines if VERDICT.match(line)]
        if len(verdicts) != 1:
            misses.append(f"{name}: {len(verdicts)} verdict lines, the run did not end once, see {path}")
        messages = set()
        failed = 0
        for line in lines:
            match = FAILED_CHECK.match(line)
            if match:
                failed += 1
                if match.group(1) != name:
                    misses.append(f"{name}: a failed check of test {match.group(1)} in its log")
                seen[f"{name}: {match.group(2)}"] += 1
                messages.add(match.group(2))
        # The bench raises an error with the text of each failed check; any other error is the simulator's or the
        # design's own, such as a failed assertion.
        for line in lines:
            if error_line.search(line) and not any(line.rstrip().endswith(text) for text in messages):
                misses.append(f"{name}: an error outside the bench's checks: {line.strip()}")
        if verdicts and verdicts[0] != ("BENCH PASS" if failed == 0 else f"BENCH FAIL {failed} errors"):
            misses.append(f"{name}: verdict '{verdicts[0]}' after {failed} failed checks")

    if not os.path.exists(args.expected):
        misses.append(f"no list of expected failures {args.expected}")
        expected = collections.Counter()
    else:
        expected = read_expected(args.expected)
    for check in sorted((seen - expected).elements()):
        misses.append(f"unexpected failure {check}")
    for check in sorted((expected - seen).elements()):
        misses.append(f"expected failure missing {check}")

    print(f"r3_cross {args.label}: {sum(seen.values())} failed checks in {len(names)} tests, "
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

    cells_command = commands.add_parser("cells", help="the kit's cell models, and a copy of a netlist")
    cells_command.add_argument("--work", required=True)
    cells_command.add_argument("--netlist")

    compare_command = commands.add_parser("compare", help="failed checks against the expected ones")
    compare_command.add_argument("logs")
    compare_command.add_argument("expected")
    compare_command.add_argument("--design", required=True)
    compare_command.add_argument("--label", required=True)
    compare_command.add_argument("--error-line", required=True, help="expression that finds the simulator's errors")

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

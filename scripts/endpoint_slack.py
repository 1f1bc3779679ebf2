#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "endpoint_slack.tcl")
ENDPOINT = re.compile(r"^ENDPOINT (\S+) (\S+) (-?\d+(?:\.\d+)?) (\S+) (\S+)$")
LIBERTY_WARNING = re.compile(r"^Warning \d+: \S+\.lib(\.gz)? line \d+,")


def read_session(output):
    """The worst setup slack of each endpoint as {pin: (slack_ps, role, cell, startpoint)}, and the unannotated
    driver count."""
    # Only the kit's Liberty warnings are expected. A SPEF of another layout, for one, only warns net by net.
    errors = [line for line in output.splitlines()
              if line.startswith("Error") or line.startswith("Warning") and not LIBERTY_WARNING.match(line)]
    if errors:
        raise ValueError(f"sta reported {len(errors)} errors or warnings, the first: {errors[0]}")
    unannotated = re.search(r"^Found (\d+) unannotated drivers\.$", output, re.M)
    if not unannotated:
        raise ValueError("no parasitic annotation report")
    total = re.search(r"^ENDPOINTS (\d+)$", output, re.M)
    if not total:
        raise ValueError("the endpoint list did not finish")

    endpoints = {}
    paths = 0
    for line in output.splitlines():
        if not line.startswith("ENDPOINT "):
            continue
        match = ENDPOINT.match(line)
        if not match:
            raise ValueError(f"unreadable line: {line}")
        role, cell, slack, pin, start = match.groups()
        slack = float(slack)
        if pin not in endpoints or slack < endpoints[pin][0]:
            endpoints[pin] = (slack, role, cell, start)
        paths += 1
    if paths != int(total.group(1)):
        raise ValueError(f"{paths} endpoint lines read of {total.group(1)}")
    if not endpoints:
        raise ValueError("no timed endpoint")
    return endpoints, int(unannotated.group(1))


def count(endpoints, thresholds):
    """[(threshold, endpoints with at least that slack, their share in percent)]."""
    slacks = [entry[0] for entry in endpoints.values()]
    rows = []
    for threshold in thresholds:
        kept = sum(1 for slack in slacks if slack >= threshold)
        rows.append((threshold, kept, 100.0 * kept / len(slacks)))
    return rows


def summary(top, mode, endpoints, thresholds, unannotated):
    worst = min(endpoints, key=lambda pin: (endpoints[pin][0], pin))
    kept = ", ".join(f"{kept} ({share:.2f}%) at {threshold:g} ps or more"
                     for threshold, kept, share in count(endpoints, thresholds))
    return (f"{top} {mode}: {len(endpoints)} endpoints, {kept}, worst {endpoints[worst][0]:.1f} ps at {worst}, "
            f"{unannotated} unannotated drivers")


def run_mode(args, mode, log):
    sdc = os.path.join(args.sdc_dir, f"{mode}.sdc")
    environment = dict(os.environ, SLACK_LIBS=" ".join(args.libs), SLACK_MACRO_LIBS=" ".join(args.macro_libs),
                       SLACK_NETLIST=args.netlist, SLACK_SPEF=args.spef, SLACK_TOP=args.top, SLACK_SDC=sdc,
                       SLACK_ROOT=ROOT)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT]
    try:
        result = subprocess.run(command, env=environment, cwd=os.path.dirname(log) or ".", capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{mode}: sta took longer than {args.timeout} s")
    except OSError as error:
        raise RuntimeError(f"{mode}: cannot start sta: {error}")
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    if result.returncode != 0:
        raise RuntimeError(f"{mode}: sta stopped with code {result.returncode}, see {log}")
    try:
        return read_session(output)
    except ValueError as error:
        raise RuntimeError(f"{mode}: {error}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of every endpoint, one sta session a mode.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc-dir", required=True, help="holds MODE.sdc, relative to the repository or absolute")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--thresholds", nargs="+", type=float, default=[60.0, 100.0], help="slack in ps")
    parser.add_argument("--out", required=True, help="TSV of every endpoint, with one sta log a mode beside it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a mode")
    args = parser.parse_args()

    # INPUTS
    args.netlist, args.spef, args.out = (os.path.abspath(path) for path in (args.netlist, args.spef, args.out))
    args.libs = [os.path.abspath(path) for path in args.libs]
    args.macro_libs = [os.path.abspath(path) for path in args.macro_libs]
    args.sdc_dir = os.path.join(ROOT, args.sdc_dir)
    files = [args.netlist, args.spef, *args.libs, *args.macro_libs]
    files += [os.path.join(args.sdc_dir, f"{mode}.sdc") for mode in args.modes]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"endpoint_slack: missing {', '.join(missing)}")

    # SESSIONS
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    stem = os.path.splitext(args.out)[0]
    rows = []
    for mode in args.modes:
        try:
            endpoints, unannotated = run_mode(args, mode, f"{stem}.{mode}.log")
        except RuntimeError as error:
            sys.exit(f"endpoint_slack: {args.top} {error}")
        print(summary(args.top, mode, endpoints, args.thresholds, unannotated), flush=True)
        rows += [(mode, pin, *endpoints[pin]) for pin in sorted(endpoints, key=lambda pin: (endpoints[pin][0], pin))]

    # TABLE
    with open(args.out, "w") as handle:
        handle.write("mode\tendpoint\tslack_ps\trole\tcell\tstartpoint\n")
        for mode, pin, slack, role, cell, start in rows:
            handle.write(f"{mode}\t{pin}\t{slack:.4f}\t{role}\t{cell}\t{start}\n")


if __name__ == "__main__":
    main()

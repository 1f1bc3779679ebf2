#!/usr/bin/env python3
import argparse
import re
import sys

SPARE_FLOP = re.compile(r"^[ \t]*(SDFH\w*)\s+\\?(spare_[a-z]+[0-9]+_[a-z0-9]+)\s*\([^;]*\)\s*;[ \t]*\n", re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one spare flop taken out.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="the spare flop to take out (default: the first in the netlist)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"cannot read the netlist: {error}")
    found = [match for match in SPARE_FLOP.finditer(text) if args.instance in (None, match.group(2))]
    if not found:
        flop = f"spare flop {args.instance}" if args.instance else "spare flop"
        sys.exit(f"no {flop} to take out of {args.netlist}")
    match = found[0]
    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + text[match.end():])
    print(f"{match.group(2)} ({match.group(1)}) taken out of {args.netlist}")


if __name__ == "__main__":
    main()

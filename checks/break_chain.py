#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop's SI moved to another net.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain table of the netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=99)
    parser.add_argument("--net", default="rst_n")
    args = parser.parse_args()

    with open(args.chains) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
    flops = next(row["flops"].split() for row in rows if int(row["chain"]) == args.chain)
    flop = flops[args.position]

    with open(args.netlist) as handle:
        text = handle.read()
    instance = re.compile(r"(\s\\?" + re.escape(flop) + r"\s*\([^;]*?\.SI\()([^)]*)(\))")
    text, count = instance.subn(lambda match: match.group(1) + args.net + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"{flop} has no SI connection in {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain} cut at {flop}, whose SI now takes {args.net}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Takes the named nets' statements from one DEF into another.

Every other line of the target DEF is kept as it is. Each named net must exist in both
files with the same connections, and must carry wiring in the source.
"""
import argparse
import re
import sys
from pathlib import Path


def net_statements(lines):
    """Statement lines of each regular net, by name, and the line range of the NETS section."""
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        raise SystemExit("def_splice: no NETS section")
    end = next((index for index in range(start, len(lines)) if lines[index].startswith("END NETS")), None)
    if end is None:
        raise SystemExit("def_splice: the NETS section does not end")
    statements = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        words = line.split()
        if words and words[0] == "-" and current is None:
            current = words[1].replace("\\", "")
            statements[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"def_splice: unread line {index + 1}: {line.strip()}")
        statements[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"def_splice: net {current} does not end")
    return start, end, statements, order


def connections(statement):
    text = " ".join(statement)
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="DEF whose nets are replaced")
    parser.add_argument("source", help="DEF that holds the new wiring")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not names:
        raise SystemExit("def_splice: no net named")
    target = Path(args.target).read_text().splitlines(keepends=True)
    source = Path(args.source).read_text().splitlines(keepends=True)
    start, end, target_nets, order = net_statements(target)
    _, _, source_nets, _ = net_statements(source)

    for name in names:
        if name not in target_nets:
            raise SystemExit(f"def_splice: net {name} is not in {args.target}")
        if name not in source_nets:
            raise SystemExit(f"def_splice: net {name} is not a regular net of {args.source}")
        if connections(target_nets[name]) != connections(source_nets[name]):
            raise SystemExit(f"def_splice: net {name} connects other pins in the two files")
        if "ROUTED" not in "".join(source_nets[name]):
            raise SystemExit(f"def_splice: net {name} has no wiring in {args.source}")
        target_nets[name] = source_nets[name]

    body = [line for name in order for line in target_nets[name]]
    Path(args.output).write_text("".join(target[:start + 1] + body + target[end:]))
    print(f"def_splice: {len(names)} nets taken from {args.source}")


if __name__ == "__main__":
    sys.exit(main())

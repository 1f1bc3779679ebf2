#!/usr/bin/env python3
"""Routed length of the named nets of a DEF, by layer, in microns."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_splice import net_statements  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def segment_lengths(statement, units):
    """Sum of the wire segments on each layer; vias and RECT patches add nothing."""
    text = " ".join(line.strip() for line in statement)
    lengths = {}
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        body = part.split("RECT")[0]
        points = []
        for x, y in POINT.findall(body):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file with one net name a line")
    args = parser.parse_args()
    lines = Path(args.def_file).read_text().splitlines(keepends=True)
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise SystemExit("net_length: no UNITS line")
    _, _, statements, _ = net_statements(lines)
    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    print("net\tlength_um\tby_layer")
    for name in names:
        if name not in statements:
            raise SystemExit(f"net_length: no net {name}")
        lengths = segment_lengths(statements[name], units)
        layers = " ".join(f"{layer}:{value:.1f}" for layer, value in sorted(lengths.items()))
        print(f"{name}\t{sum(lengths.values()):.1f}\t{layers}")


if __name__ == "__main__":
    main()

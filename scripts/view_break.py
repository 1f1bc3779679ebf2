#!/usr/bin/env python3
import argparse
import re
import sys


def block(text, start_pattern, indent):
    """Start and end of the group that opens at the first match of start_pattern and closes at the given indent."""
    match = re.search(start_pattern, text, re.S)
    if not match:
        return None
    end = text.index("\n" + indent + "}\n", match.end())
    return match.start(), end + len(indent) + 2


def shift_arc(text, pin, timing_type, shift):
    span = block(text, r"\n    pin\(\"" + re.escape(pin) + r"\"\) \{\n", "    ")
    if not span:
        raise ValueError(f"no pin {pin} in the view")
    pin_text = text[span[0]:span[1]]
    arc = block(pin_text, r"\n      timing\(\) \{\n(?:(?!\n      \}\n).)*?timing_type : " + timing_type + ";", "      ")
    if not arc:
        raise ValueError(f"pin {pin} has no {timing_type} arc")
    arc_text = pin_text[arc[0]:arc[1]]
    moved = [0]

    def move(match):
        moved[0] += 1
        return f"{float(match.group(0)) + shift:.2f}"

    edited = re.sub(r"(?<=values\(\")[^)]*", lambda values: re.sub(r"-?\d+(?:\.\d+)?", move, values.group(0)),
                    arc_text)
    pin_text = pin_text[:arc[0]] + edited + pin_text[arc[1]:]
    return text[:span[0]] + pin_text + text[span[1]:], moved[0]


def move_pin(text, pin, offset):
    start = text.find(f"\n  PIN {pin}\n")
    if start < 0:
        raise ValueError(f"no pin {pin} in the abstract")
    end = text.index(f"\n  END {pin}\n", start)

    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT {x0:.3f} {y0 + offset:.3f} {x1:.3f} {y1 + offset:.3f} ;"

    pin_text = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, text[start:end])
    return text[:start] + pin_text + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a timing view with one arc moved, and an abstract with one pin moved.")
    parser.add_argument("view")
    parser.add_argument("broken_view")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift-ps", type=float, required=True)
    parser.add_argument("--lef", nargs=2, metavar=("ABSTRACT", "BROKEN_ABSTRACT"))
    parser.add_argument("--lef-pin")
    parser.add_argument("--move-um", type=float, default=1.0)
    args = parser.parse_args()

    with open(args.view) as handle:
        text, moved = shift_arc(handle.read(), args.pin, args.timing_type, args.shift_ps)
    with open(args.broken_view, "w") as handle:
        handle.write(text)
    print(f"{args.broken_view}: {moved} values of the {args.timing_type} arc of {args.pin} moved by {args.shift_ps:g} ps")
    if args.lef:
        with open(args.lef[0]) as handle:
            text = move_pin(handle.read(), args.lef_pin, args.move_um)
        with open(args.lef[1], "w") as handle:
            handle.write(text)
        print(f"{args.lef[1]}: pin {args.lef_pin} moved up by {args.move_um:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

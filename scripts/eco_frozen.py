#!/usr/bin/env python3
"""Cells that an ECO removed, as the except list of a frozen check."""
import argparse
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="the ECO's removed cells, one name a line")
    parser.add_argument("output", help="TOML include with the frozen table's except list")
    parser.add_argument("--check", action="store_true", help="compare with the output file instead of writing it")
    args = parser.parse_args()

    names = sorted({line.strip() for line in Path(args.removed).read_text().splitlines() if line.strip()})
    if not names:
        raise SystemExit(f"eco_frozen: {args.removed} lists no cell")
    lines = [f"# Written by scripts/eco_frozen.py from the ECO's list of removed cells ({len(names)}); do not edit.",
             "[frozen]", "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.check:
        if not Path(args.output).is_file() or Path(args.output).read_text() != text:
            raise SystemExit(f"eco_frozen: {args.output} differs from the removed cells of this build; "
                             f"run without --check and commit it")
        print(f"eco_frozen: {args.output} lists the {len(names)} removed cells of this build")
        return
    Path(args.output).write_text(text)
    print(f"eco_frozen: {len(names)} removed cells written to {args.output}")


if __name__ == "__main__":
    main()

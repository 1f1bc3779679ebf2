#!/usr/bin/env python3
import argparse
import collections
import math
import sys

import netlist_graph as graph

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PASSED_OVER = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK",
               "FREQUENCY", "SHIELDNET", "FIXEDBUMP"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
SUPPLY = {"POWER", "GROUND"}


class ReadError(Exception):
    pass


# GEOMETRY
def clipped_length(x1, y1, x2, y2, outline):
    """Length of the segment that lies inside the outline, edges included."""
    left, bottom, right, top = outline
    dx, dy = x2 - x1, y2 - y1
    start, end = 0.0, 1.0
    for step, room in ((-dx, x1 - left), (dx, right - x1), (-dy, y1 - bottom), (dy, top - y1)):
        if step == 0:
            if room < 0:
                return 0.0
            continue
        along = room / step
        if step < 0:
            start = max(start, along)
        else:
            end = min(end, along)
    return max(0.0, end - start) * math.hypot(dx, dy)


def outline_of(x, y, orientation, size, units):
    width, height = (round(value * units) for value in size)
    if orientation in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


# NETS
def number(word, path, line):
    try:
        return int(word)
    except ValueError:
        raise ReadError(f"{path}:{line}: {word!r} is not a coordinate")


def routing(words, index, path, line):
    """Segments (layer, x1, y1, x2, y2) of one wiring statement, and the index after it."""
    segments = []
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] == "NEW":
            index += 1
        layer = words[index]
        index += 1
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if words[index] == "TAPER" else 2
        last, virtual = None, False
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "(":
                close = index + 4 if words[index + 3] != ")" else index + 3
                if words[close] != ")":
                    raise ReadError(f"{path}:{line}: unreadable point {' '.join(words[index:index + 5])}")
                x = last[0] if words[index + 1] == "*" else number(words[index + 1], path, line)
                y = last[1] if words[index + 2] == "*" else number(words[index + 2], path, line)
                if last is None and "*" in words[index + 1:index + 3]:
                    raise ReadError(f"{path}:{line}: a path starts at '*'")
                if last is not None and not virtual:
                    segments.append((layer, last[0], last[1], x, y))
                last, virtual = (x, y), False
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise ReadError(f"{path}:{line}: unreadable RECT in a path")
                index += 7
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            else:
                index += 2 if words[index + 1] in ORIENTATIONS else 1
    return segments, index


def read_net(words, path, line):
    """Name, connected components, use and segments of one NETS statement."""
    if len(words) < 3 or words[0] != "-":
        raise ReadError(f"{path}:{line}: not a net: {' '.join(words[:8])}")
    name = graph.def_unescape(words[1])
    components, use, segments = set(), "SIGNAL", []
    index = 2
    try:
        while words[index] in ("(", "MUSTJOIN"):
            index += 1 if words[index] == "MUSTJOIN" else 0
            close = words.index(")", index)
            components.add(graph.def_unescape(words[index + 1]))
            index = close + 1
        while words[index] == "+":
            keyword = words[index + 1]
            if keyword in WIRING:
                found, index = routing(words, index + 2, path, line)
                segments.extend(found)
            elif keyword in PASSED_OVER:
                if keyword == "USE":
                    use = words[index + 2]
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise ReadError(f"{path}:{line}: net {name}: + {keyword} is not read")
        if words[index] != ";" or index != len(words) - 1:
            raise ReadError(f"{path}:{line}: net {name}: unread text from {' '.join(words[index:index + 6])}")
    except IndexError:
        raise ReadError(f"{path}:{line}: net {name} ends early")
    return name, components, use, segments


def read_def(path, master, size):
    """Units, the placed outlines of the master, and a Measure of the NETS section."""
    units, outlines, measure = None, {}, None
    section, declared, nets, ended = None, {}, 0, False
    statement, start = [], 0
    try:
        with graph.open_text(path) as handle:
            for line, text in enumerate(handle, 1):
                words = text.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                        section, declared[words[0]] = words[0], int(words[1])
                        if section == "NETS":
                            if units is None or "COMPONENTS" not in declared:
                                raise ReadError(f"{path}: NETS before UNITS or COMPONENTS")
                            if not outlines:
                                raise ReadError(f"{path}: no component of master {master}")
                            measure = Measure(outlines, units)
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                if words[:2] == ["END", section]:
                    if statement:
                        raise ReadError(f"{path}:{line}: statement not closed before END {section}")
                    section = None
                    continue
                if not statement:
                    start = line
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    if statement[2] == master:
                        place = statement.index("FIXED") if "FIXED" in statement else (
                            statement.index("PLACED") if "PLACED" in statement else None)
                        if place is None:
                            raise ReadError(f"{path}:{start}: {statement[1]} of {master} is not placed")
                        x, y = number(statement[place + 2], path, start), number(statement[place + 3], path, start)
                        outlines[graph.def_unescape(statement[1])] = outline_of(x, y, statement[place + 5], size,
                                                                                  units)
                else:
                    measure.add(*read_net(statement, path, start))
                    nets += 1
                statement = []
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    except (ValueError, IndexError):
        raise ReadError(f"{path}: unreadable UNITS, section count or component statement")

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise ReadError(f"{path}: no {name} section")
    if section is not None:
        raise ReadError(f"{path}: the file ends inside {section}")
    if not ended:
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    if nets != declared["NETS"]:
        raise ReadError(f"{path}: NETS declares {declared['NETS']}, the section holds {nets}")
    if measure.segments == 0:
        raise ReadError(f"{path}: NETS holds no routed wiring")
    return units, outlines, measure


# MEASUREMENT
class Measure:
    def __init__(self, outlines, units):
        self.outlines = outlines
        self.units = units
        self.around = (min(item[0] for item in outlines.values()), min(item[1] for item in outlines.values()),
                       max(item[2] for item in outlines.values()), max(item[3] for item in outlines.values()))
        self.layer_total = collections.Counter()
        self.layer_over = collections.Counter()
        self.layer_passing = collections.Counter()
        self.partition_over = collections.Counter()
        self.partition_nets = collections.Counter()
        self.nets = {}
        self.passing_nets = 0
        self.clock_over = 0.0
        self.supply_nets = 0
        self.segments = 0

    def add(self, name, components, use, segments):
        if use in SUPPLY:
            self.supply_nets += 1
            return
        over = collections.Counter()
        for layer, x1, y1, x2, y2 in segments:
            self.segments += 1
            length = math.hypot(x2 - x1, y2 - y1)
            self.layer_total[layer] += length
            if clipped_length(x1, y1, x2, y2, self.around) == 0.0:
                continue
            for partition, outline in self.outlines.items():
                inside = clipped_length(x1, y1, x2, y2, outline)
                if inside > 0.0:
                    over[partition] += inside
                    self.layer_over[layer] += inside
                    if partition not in components:
                        self.layer_passing[layer] += inside
        if not over:
            return
        total = sum(over.values())
        self.nets[name] = total
        if any(partition not in components for partition in over):
            self.passing_nets += 1
        if use == "CLOCK":
            self.clock_over += total
        for partition, length in over.items():
            self.partition_over[partition] += length
            self.partition_nets[partition] += 1


def main():
    parser = argparse.ArgumentParser(
        description="Measure the top's routed signal wiring over the partitions' outlines.")
    parser.add_argument("def_path", metavar="DEF", help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--master", default="olu_bank")
    args = parser.parse_args()

    try:
        masters = graph.read_lef([args.lef])
    except (OSError, UnicodeDecodeError, ValueError, AttributeError) as error:
        print(f"ERROR: cannot read {args.lef}: {error}")
        return 2
    if not masters.get(args.master, {}).get("size"):
        print(f"ERROR: {args.lef} has no MACRO {args.master} with a SIZE")
        return 2
    size = masters[args.master]["size"]
    try:
        units, outlines, measure = read_def(args.def_path, args.master, size)
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2

    print("Geometry of the top's routed wiring (NETS, centre lines) over the partitions' outlines. "
          "It is not a crosstalk analysis.")
    print(f"{len(outlines)} partitions of {args.master} ({size[0]:.3f} x {size[1]:.3f} um), {len(measure.nets)} nets "
          f"over them, {measure.supply_nets} supply nets of NETS left out")

    # TABLES
    print(f"{'layer':<7}{'top wire um':>14}{'over um':>12}{'passing um':>13}{'share':>8}")
    for layer in sorted(measure.layer_total, key=lambda name: (len(name), name)):
        total = measure.layer_total[layer] / units
        over = measure.layer_over[layer] / units
        passing = measure.layer_passing[layer] / units
        share = f"{100 * over / total:.1f}%" if total else "-"
        print(f"{layer:<7}{total:>14.1f}{over:>12.1f}{passing:>13.1f}{share:>8}")
    print(f"{'partition':<10}{'nets':>7}{'over um':>12}")
    for partition in sorted(outlines):
        length = measure.partition_over[partition] / units
        print(f"{partition:<10}{measure.partition_nets[partition]:>7}{length:>12.1f}")

    # FIGURES
    over = sum(measure.layer_over.values()) / units
    print(f"FIGURE over_partition_nets {len(measure.nets)}")
    print(f"FIGURE over_partition_nets_passing {measure.passing_nets}")
    print(f"FIGURE over_partition_wire_um {over:.1f}")
    print(f"FIGURE over_partition_passing_wire_um {sum(measure.layer_passing.values()) / units:.1f}")
    print(f"FIGURE over_partition_clock_wire_um {measure.clock_over / units:.1f}")
    for layer in sorted(measure.layer_over, key=lambda name: (len(name), name)):
        print(f"FIGURE over_partition_wire_{layer}_um {measure.layer_over[layer] / units:.1f}")
    print(f"FIGURE top_wire_um {sum(measure.layer_total.values()) / units:.1f}")
    if measure.nets:
        name = max(measure.nets, key=lambda item: (measure.nets[item], item))
        print(f"FIGURE over_partition_longest_um {measure.nets[name] / units:.3f} net {name}")
    else:
        print("FIGURE over_partition_longest_um 0.000")
    return 0


if __name__ == "__main__":
    sys.exit(main())

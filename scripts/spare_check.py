#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import netlist_graph as graph

SPARE = re.compile(r"^spare_([a-z]+[0-9]+)_([a-z0-9]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROTATED = {"E", "W", "FE", "FW"}
TIE_PIN = "L"

# ISLAND CONTENTS
SLOTS = {
    "inv0": ("INVx2_ASAP7_75t_R", ("A",)),
    "inv1": ("INVx2_ASAP7_75t_R", ("A",)),
    "buf": ("BUFx2_ASAP7_75t_R", ("A",)),
    "nand0": ("NAND2x1_ASAP7_75t_R", ("A", "B")),
    "nand1": ("NAND2x1_ASAP7_75t_R", ("A", "B")),
    "nor0": ("NOR2x1_ASAP7_75t_R", ("A", "B")),
    "nor1": ("NOR2x1_ASAP7_75t_R", ("A", "B")),
    "aoi22": ("AOI22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2")),
    "oai22": ("OAI22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2")),
    "ao22": ("AO22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2")),
    "xor2": ("XOR2x1_ASAP7_75t_R", ("A", "B")),
    "sdf": ("SDFHx1_ASAP7_75t_R", ("CLK", "D", "SI", "SE")),
    "tielo": ("TIELOx1_ASAP7_75t_R", ()),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", ()),
}


class ReadError(Exception):
    pass


class Outcome:
    def __init__(self, level):
        self.level = level
        self.misses = []

    def figure(self, name, value):
        print(f"FIGURE {self.level}_{name} {value}")

    def miss(self, text):
        self.misses.append(text)


def leaf(name):
    return name.rsplit("/", 1)[-1]


def lo_net(island):
    return f"spare_{island}_lo"


# READING
def read_components(path):
    """COMPONENTS of a DEF as name -> (master, status, x, y, orientation), and the database units."""
    components = {}
    units, declared, section, ended = None, None, False, False
    statement = []
    try:
        with graph.open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not section:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "COMPONENTS" and declared is None:
                        declared, section = int(words[1]), True
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise ReadError(f"{path}:{number}: statement not closed before END COMPONENTS")
                    section = False
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                name, component = component_statement(statement, path, number)
                if name in components:
                    raise ReadError(f"{path}:{number}: component {name} is written twice")
                components[name] = component
                statement = []
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    except (ValueError, IndexError):
        raise ReadError(f"{path}: unreadable UNITS or COMPONENTS count")

    if declared is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if section:
        raise ReadError(f"{path}: the file ends inside COMPONENTS")
    if not ended:
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    if units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS declares {declared}, the section holds {len(components)}")
    return components, units


def component_statement(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise ReadError(f"{path}:{number}: not a component: {' '.join(words[:8])}")
    name, master = graph.def_unescape(words[1]), words[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if words[index - 1] != "+":
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                x, y = int(words[index + 2]), int(words[index + 3])
                orientation = words[index + 5]
            except (ValueError, IndexError):
                raise ReadError(f"{path}:{number}: unreadable placement of {name}")
            status = word
    return name, (master, status, x, y, orientation)


def read_masters(paths):
    masters = {}
    for path in paths:
        try:
            found = graph.read_lef([path])
        except (OSError, UnicodeDecodeError, ValueError, AttributeError) as error:
            raise ReadError(f"cannot read {path}: {error}")
        if not found:
            raise ReadError(f"{path} holds no MACRO")
        masters.update(found)
    return masters


def read_netlist(path, level):
    try:
        modules = graph.read_verilog([path])
    except (OSError, UnicodeDecodeError, EOFError, graph.ParseError, ValueError, IndexError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    if level not in modules:
        raise ReadError(f"{path} has no module {level}")
    return modules


# SPARE SETS
def sort_spares(names, is_block, outcome, where):
    """The level's spares as island -> slot -> name, and the count of spares inside partitions."""
    islands = collections.defaultdict(dict)
    inside = 0
    for name in names:
        base = leaf(name)
        if not base.startswith("spare_"):
            continue
        if base != name:
            if is_block(name.split("/", 1)[0]):
                inside += 1
            else:
                outcome.miss(f"{where}: spare {name} lies below the level's top")
            continue
        match = SPARE.match(name)
        if not match:
            outcome.miss(f"{where}: extra spare {name}, not a name of the form spare_<island>_<slot>")
            continue
        island, slot = match.groups()
        if slot not in SLOTS:
            outcome.miss(f"{where}: extra spare {name}, island {island} has no slot {slot}")
            continue
        islands[island][slot] = name
    return islands, inside


def check_sets(outcome, def_islands, net_islands, expected):
    for island in sorted(set(def_islands) | set(net_islands)):
        in_def, in_netlist = def_islands.get(island, {}), net_islands.get(island, {})
        for slot in SLOTS:
            name = f"spare_{island}_{slot}"
            if slot not in in_def and slot not in in_netlist:
                outcome.miss(f"island {island}: missing spare {name}")
            elif slot not in in_def:
                outcome.miss(f"island {island}: spare {name} is in the netlist, not in the DEF")
            elif slot not in in_netlist:
                outcome.miss(f"island {island}: spare {name} is in the DEF, not in the netlist")
    count = len(set(def_islands) | set(net_islands))
    if count != expected:
        outcome.miss(f"{count} spare islands, {expected} expected")


def check_def_spares(outcome, components, islands):
    for island, slots in sorted(islands.items()):
        for slot, name in sorted(slots.items()):
            master, status, _, _, _ = components[name]
            if master != SLOTS[slot][0]:
                outcome.miss(f"DEF: {name} is {master}, {SLOTS[slot][0]} expected")
            if status != "FIXED":
                outcome.miss(f"DEF: {name} is {status}, not FIXED")


def check_netlist_spares(outcome, module, masters, islands):
    netlist = graph.Netlist(module, {}, masters)
    for island, slots in sorted(islands.items()):
        tie = netlist.find(lo_net(island))
        tied = set()
        for slot, name in sorted(slots.items()):
            master, pins = module.instances[name]
            wanted, inputs = SLOTS[slot]
            if master != wanted:
                outcome.miss(f"netlist: {name} is {master}, {wanted} expected")
            kind = "spare flop" if slot == "sdf" else "spare"
            for pin in inputs:
                net = netlist.net(name, pin)
                if net != tie:
                    outcome.miss(f"netlist: {kind} {name} pin {pin} is on {net or 'no net'}, not {lo_net(island)}")
                else:
                    tied.add((name, pin))
            for pin, direction in masters.get(master, {}).get("pins", {}).items():
                if direction == "input" and pin not in inputs:
                    outcome.miss(f"netlist: {name} input {pin} is not in the island's list of tied pins")
                if direction != "output" or pin not in pins:
                    continue
                net = netlist.net(name, pin)
                if slot == "tielo" and pin == TIE_PIN:
                    if net != tie:
                        outcome.miss(f"netlist: {name} drives {net}, not {lo_net(island)}")
                    continue
                if netlist.loads.get(net) or netlist.port_of.get(net) or len(netlist.drivers.get(net, [])) > 1:
                    outcome.miss(f"netlist: {name} output {pin} is connected (net {net}), it must be open")
        if "tielo" not in slots:
            continue
        drivers = netlist.drivers.get(tie, [])
        if drivers != [(slots["tielo"], TIE_PIN)]:
            named = ", ".join(f"{name}/{pin}" for name, pin in drivers) or "nothing"
            outcome.miss(f"netlist: {lo_net(island)} is driven by {named}, not by {slots['tielo']} alone")
        others = [f"{name}/{pin}" for name, pin in netlist.loads.get(tie, []) if (name, pin) not in tied]
        if others or netlist.port_of.get(tie):
            reached = others + netlist.port_of.get(tie, [])
            outcome.miss(f"netlist: {lo_net(island)} also reaches {', '.join(sorted(reached)[:3])}")


# PLACES
def box(component, masters, units):
    master, _, x, y, orientation = component
    width, height = masters[master]["size"]
    if orientation in ROTATED:
        width, height = height, width
    left, bottom = x / units, y / units
    return left, bottom, left + width, bottom + height


def island_centres(components, masters, units, islands):
    centres = {}
    for island, slots in sorted(islands.items()):
        boxes = [box(components[name], masters, units) for name in slots.values()
                 if components[name][2] is not None]
        if boxes:
            left = min(item[0] for item in boxes)
            bottom = min(item[1] for item in boxes)
            right = max(item[2] for item in boxes)
            top = max(item[3] for item in boxes)
            centres[island] = ((left + right) / 2, (bottom + top) / 2)
    return centres


def measure_reach(outcome, components, masters, units, centres, limit):
    """Manhattan distance from every placed standard cell to the centre of its nearest island."""
    farthest = (-1.0, None, None, None)
    served = collections.Counter()
    island_reach = collections.defaultdict(float)
    cells = 0
    points = list(centres.items())
    for name, component in components.items():
        master, status, _, _, _ = component
        if PHYSICAL.match(master) or leaf(name).startswith("spare_"):
            continue
        if masters[master]["class"] != "CORE":
            continue
        if status == "UNPLACED":
            outcome.miss(f"DEF: cell {name} is not placed")
            continue
        cells += 1
        if not points:
            continue
        left, bottom, right, top = box(component, masters, units)
        x, y = (left + right) / 2, (bottom + top) / 2
        distance, island = min((abs(x - cx) + abs(y - cy), island) for island, (cx, cy) in points)
        served[island] += 1
        island_reach[island] = max(island_reach[island], distance)
        if distance > farthest[0]:
            farthest = (distance, name, (left, bottom), island)
    if cells == 0:
        outcome.miss("no placed standard cell to measure the reach of")
    elif not points:
        outcome.miss(f"no spare island to measure the reach of {cells} cells from")
    elif farthest[0] > limit:
        distance, name, (left, bottom), island = farthest
        outcome.miss(f"reach {distance:.3f} um over {limit:.1f} um: cell {name} at ({left:.3f}, {bottom:.3f}) "
                     f"from island {island}")
    return farthest, cells, served, island_reach


# COUNTS
def print_counts(def_islands, net_islands, components, module):
    by_cell = {"DEF": collections.Counter(), "netlist": collections.Counter()}
    for label, islands, master_of in (("DEF", def_islands, lambda name: components[name][0]),
                                      ("netlist", net_islands, lambda name: module.instances[name][0])):
        for slots in islands.values():
            by_cell[label].update(master_of(name) for name in slots.values())
    cells = dict.fromkeys([master for master, _ in SLOTS.values()] + sorted(by_cell["DEF"] | by_cell["netlist"]))
    print(f"{'cell':<22}{'DEF':>6}{'netlist':>9}")
    for cell in cells:
        print(f"{cell:<22}{by_cell['DEF'][cell]:>6}{by_cell['netlist'][cell]:>9}")
    print(f"{'island':<22}{'DEF':>6}{'netlist':>9}")
    for island in sorted(set(def_islands) | set(net_islands)):
        print(f"{island:<22}{len(def_islands.get(island, {})):>6}{len(net_islands.get(island, {})):>9}")


# TABLES
def write_tables(path, islands_path, source, components, units, islands, centres, served, island_reach):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/spare_check.py from {source}\n")
        handle.write("instance\tcell\tisland\tx_um\ty_um\n")
        for island, slots in sorted(islands.items()):
            for slot in SLOTS:
                master, _, x, y, _ = components[slots[slot]]
                handle.write(f"{slots[slot]}\t{master}\t{island}\t{x / units:.3f}\t{y / units:.3f}\n")
    with open(islands_path, "w") as handle:
        handle.write(f"# generated by scripts/spare_check.py from {source}\n")
        handle.write("island\tcentre_x_um\tcentre_y_um\tspares\tnearest_cells\treach_um\n")
        for island, (x, y) in sorted(centres.items()):
            handle.write(f"{island}\t{x:.3f}\t{y:.3f}\t{len(islands[island])}\t{served[island]}\t"
                         f"{island_reach[island]:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description="Count the spare-cell islands of a level and measure their reach.")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and block in the DEF")
    parser.add_argument("--level", required=True, help="module name of the level")
    parser.add_argument("--islands", type=int, required=True, help="number of islands expected")
    parser.add_argument("--limit", type=float, default=25.0, help="largest reach in um")
    parser.add_argument("--out", help="spare table, written only when the check passes")
    parser.add_argument("--islands-out", help="island table, written only when the check passes")
    args = parser.parse_args()

    for path in (args.out, args.islands_out):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        components, units = read_components(args.def_path)
        modules = read_netlist(args.netlist, args.level)
        masters = read_masters(args.lef)
        unknown = sorted({master for master, *_ in components.values() if master not in masters})
        if unknown:
            raise ReadError(f"{args.def_path}: {len(unknown)} masters in no LEF, such as {unknown[0]}")
    except ReadError as error:
        print(f"ERROR: {error}")
        print("FAIL")
        return 2

    module = modules[args.level]
    outcome = Outcome(args.level)

    def def_block(name):
        return name in components and masters[components[name][0]]["class"] == "BLOCK"

    def netlist_block(name):
        master = module.instances.get(name, ("", {}))[0]
        return master in modules or masters.get(master, {}).get("class") == "BLOCK"

    def_islands, inside = sort_spares(components, def_block, outcome, "DEF")
    net_islands, _ = sort_spares(module.instances, netlist_block, outcome, "netlist")
    check_sets(outcome, def_islands, net_islands, args.islands)
    check_def_spares(outcome, components, def_islands)
    check_netlist_spares(outcome, module, masters, net_islands)

    centres = island_centres(components, masters, units, def_islands)
    farthest, cells, served, island_reach = measure_reach(outcome, components, masters, units, centres, args.limit)

    # FIGURES
    spares = [name for slots in def_islands.values() for name in slots.values()]
    area = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1] for name in spares)
    print(f"{args.level}: {len(components)} components in the DEF, {len(module.instances)} instances in the netlist, "
          f"{cells} standard cells measured")
    if inside:
        print(f"{args.level}: {inside} spares inside partitions are left to the partition's own check")
    print_counts(def_islands, net_islands, components, module)
    outcome.figure("spare_islands", len(def_islands))
    outcome.figure("spare_instances", len(spares))
    outcome.figure("spare_area_um2", f"{area:.3f}")
    if farthest[1] is not None:
        distance, name, (left, bottom), island = farthest
        outcome.figure("spare_reach_um", f"{distance:.3f} cell {name} at ({left:.3f}, {bottom:.3f}) island {island}")
    else:
        outcome.figure("spare_reach_um", "none")

    for text in outcome.misses[:20]:
        print(f"miss: {text}")
    if len(outcome.misses) > 20:
        print(f"miss: {len(outcome.misses) - 20} more")
    if outcome.misses:
        print("FAIL")
        return 1

    source = f"{args.def_path} and {args.netlist}"
    if args.out and args.islands_out:
        write_tables(args.out, args.islands_out, source, components, units, def_islands, centres, served,
                     island_reach)
        print(f"tables {args.out} and {args.islands_out}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

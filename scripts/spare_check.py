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


def read_rewired(path):
    """The ECO's rewired spare pins as (instance, pin) -> net, with the DEF's escapes taken out."""
    rows = {}
    try:
        with open(path) as handle:
            lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1)]
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    lines = [(number, line) for number, line in lines if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != ["instance", "pin", "net"]:
        raise ReadError(f"{path}: the first line is not the header instance, pin, net")
    for number, line in lines[1:]:
        fields = [graph.def_unescape(field.strip()) for field in line.split("\t")]
        if len(fields) != 3 or not all(fields):
            raise ReadError(f"{path}:{number}: not a row of instance, pin and net: {line!r}")
        instance, pin, net = fields
        if (instance, pin) in rows:
            raise ReadError(f"{path}:{number}: {instance} pin {pin} is listed twice")
        rows[(instance, pin)] = net
    return rows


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


def check_netlist_spares(outcome, module, masters, islands, rewired=None):
    """Ties and open outputs of every spare pin the ECO has not listed. Returns the used spares."""
    netlist = graph.Netlist(module, {}, masters)
    listed = rewired or {}
    unlisted = ", and is not in the rewired list" if rewired is not None else ""
    used = {name for name, _ in listed}
    check_listed_pins(outcome, module, masters, islands, netlist, listed)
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
                if net == tie:
                    tied.add((name, pin))
                elif (name, pin) not in listed:
                    outcome.miss(f"netlist: {kind} {name} pin {pin} is on {net or 'no net'}, not {lo_net(island)}"
                                 f"{unlisted}")
            for pin, direction in masters.get(master, {}).get("pins", {}).items():
                if direction == "input" and pin not in inputs:
                    outcome.miss(f"netlist: {name} input {pin} is not in the island's list of tied pins")
                if direction != "output" or pin not in pins or (name, pin) in listed:
                    continue
                net = netlist.net(name, pin)
                if slot == "tielo" and pin == TIE_PIN:
                    if net != tie:
                        outcome.miss(f"netlist: {name} drives {net}, not {lo_net(island)}")
                    continue
                if not (netlist.loads.get(net) or netlist.port_of.get(net) or len(netlist.drivers.get(net, [])) > 1):
                    continue
                if rewired is not None and slot == "tiehi":
                    if check_tie_high(outcome, netlist, name, pin, net, listed):
                        used.add(name)
                    continue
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
    return used


def check_listed_pins(outcome, module, masters, islands, netlist, listed):
    spares = {name for slots in islands.values() for name in slots.values()}
    for (name, pin), net in listed.items():
        if name not in module.instances:
            outcome.miss(f"rewired: {name} is not in the netlist")
        elif name not in spares:
            outcome.miss(f"rewired: {name} is not a spare")
        elif pin not in masters.get(module.instances[name][0], {}).get("pins", {}):
            outcome.miss(f"rewired: {name} has no pin {pin}")
        else:
            found = netlist.net(name, pin)
            if found is None or found != netlist.find(net):
                outcome.miss(f"rewired: {name} pin {pin} is on {found or 'no net'}, not {net}")


def check_tie_high(outcome, netlist, name, pin, net, listed):
    """A tie-high cell may drive spare inputs that the list moves onto its net, and nothing else."""
    loads = netlist.loads.get(net, [])
    others = [f"{load}/{load_pin}" for load, load_pin in loads
              if (load, load_pin) not in listed or netlist.find(listed[(load, load_pin)]) != net]
    others += netlist.port_of.get(net, [])
    others += [f"{driver}/{driver_pin}" for driver, driver_pin in netlist.drivers.get(net, []) if driver != name]
    if others:
        outcome.miss(f"netlist: {name} output {pin} (net {net}) reaches {', '.join(sorted(others)[:3])}, "
                     f"which the rewired list does not move onto it")
        return False
    return True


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
def cell_kind(master):
    return master.split("_ASAP7_", 1)[0]


def write_tables(path, islands_path, source, components, units, islands, centres, served, island_reach, used):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/spare_check.py from {source}\n")
        handle.write("instance\tcell\tisland\tx_um\ty_um\tused\n")
        for island, slots in sorted(islands.items()):
            for slot in SLOTS:
                master, _, x, y, _ = components[slots[slot]]
                flag = "yes" if slots[slot] in used else "no"
                handle.write(f"{slots[slot]}\t{master}\t{island}\t{x / units:.3f}\t{y / units:.3f}\t{flag}\n")

    kinds = list(dict.fromkeys(cell_kind(master) for master, _ in SLOTS.values()))
    with open(islands_path, "w") as handle:
        handle.write(f"# generated by scripts/spare_check.py from {source}\n")
        handle.write("\t".join(["island", "centre_x_um", "centre_y_um", "spares", "nearest_cells", "reach_um"]
                               + [f"free_{name}" for name in kinds]) + "\n")
        for island, (x, y) in sorted(centres.items()):
            free = collections.Counter(cell_kind(components[name][0]) for name in islands[island].values()
                                       if name not in used)
            handle.write(f"{island}\t{x:.3f}\t{y:.3f}\t{len(islands[island])}\t{served[island]}\t"
                         f"{island_reach[island]:.3f}\t" + "\t".join(str(free[name]) for name in kinds) + "\n")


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
    parser.add_argument("--rewired", help="TSV of the spare pins an ECO rewired (instance, pin, net)")
    args = parser.parse_args()

    for path in (args.out, args.islands_out):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        components, units = read_components(args.def_path)
        modules = read_netlist(args.netlist, args.level)
        masters = read_masters(args.lef)
        rewired = read_rewired(args.rewired) if args.rewired else None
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
    used = check_netlist_spares(outcome, module, masters, net_islands, rewired)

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
    if rewired is not None:
        outcome.figure("spare_rewired_pins", len(rewired))
        outcome.figure("spare_used", len(used))

    for text in outcome.misses[:20]:
        print(f"miss: {text}")
    if len(outcome.misses) > 20:
        print(f"miss: {len(outcome.misses) - 20} more")
    if outcome.misses:
        print("FAIL")
        return 1

    source = f"{args.def_path} and {args.netlist}"
    if args.rewired:
        source += f" with {args.rewired}"
    if args.out and args.islands_out:
        write_tables(args.out, args.islands_out, source, components, units, def_islands, centres, served,
                     island_reach, used)
        print(f"tables {args.out} and {args.islands_out}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys

import spare_names

# TARGETS
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RANGE = (1.4, 1.6)
PIN_LAYERS = {"M4", "M5"}
TOP_ROUTING_LAYER = "M6"
CHAIN_MAX_FLOPS = 250
CHAIN_BALANCE = 0.10
SLVT_SHARE = 0.25
ALLOWED_MACRO_ORIENTS = {"N", "FN", "FS"}
TAG_MASTER = "fakeregfile_128x64"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        if not passed:
            self.misses += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise ValueError(f"unknown layer {layer}")
    return int(match.group(1))


def unescape(name):
    return name.replace("\\", "")


# SETTINGS
def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    text = open(path).read()
    match = re.search(r"set pin_order \{(.*?)\}", text, re.S)
    if not match:
        raise ValueError(f"no pin_order list in {path}")
    return match.group(1).split()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


# DEF
def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        statements = [part.strip() for part in re.split(r";\s*\n", match.group(2))]
        sections[match.group(1)] = [part for part in statements if part.startswith("-")]
    return sections


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / dbu for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, int(count_x) * int(step_x) / dbu))
    design["rows"] = rows

    sections = def_sections(text)
    components = {}
    for statement in sections.get("COMPONENTS", []):
        words = statement.split()
        component = {"master": words[2], "status": None, "orient": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            component["status"] = place.group(1)
            component["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            component["halo"] = tuple(int(value) / dbu for value in halo.groups())
        components[unescape(words[1])] = component
    design["components"] = components

    pins = {}
    for statement in sections.get("PINS", []):
        words = statement.split()
        name = unescape(words[1])
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
        if layer and place:
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            origin_x, origin_y = int(place.group(2)), int(place.group(3))
            orient = place.group(4)
            corners = [(x1, y1), (x2, y2)]
            turned = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
                      "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
                      "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
                      "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
            points = [turned(x, y) for x, y in corners]
            xs = [origin_x + x for x, _ in points]
            ys = [origin_y + y for _, y in points]
            pin["layer"] = layer.group(1)
            pin["box"] = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
        pins[name] = pin
    design["pins"] = pins

    nets = {}
    for statement in sections.get("NETS", []):
        words = statement.split()
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        nets[unescape(words[1])] = connections
    design["nets"] = nets

    layers = set()
    for section in ("NETS", "SPECIALNETS"):
        for statement in sections.get(section, []):
            layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", statement))
    design["wire_layers"] = layers
    return design


# ITEMS
def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ValueError(f"{design['path']}: no rows")
    heights = sorted({y for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + row_height)


def check_outline(report, design, settings, sizes):
    lx, ly, ux, uy = design["die"]
    die_aspect = (uy - ly) / (ux - lx)
    report.item("aspect", ASPECT_RANGE[0] <= die_aspect <= ASPECT_RANGE[1],
                f"die {ux - lx:.3f} x {uy - ly:.3f} um, height over width {die_aspect:.3f} (target {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")

    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    if missing:
        report.item("utilization", False, f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
        return
    utilization = 100.0 * area / core_area
    setting = float(settings.get("CORE_UTILIZATION", "nan"))
    report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE and setting == UTILIZATION,
                f"{utilization:.1f}% of the {core_area:.0f} um2 core at floorplan (target {UTILIZATION} +/- {UTILIZATION_TOLERANCE}, CORE_UTILIZATION {setting:g})")


def check_pins(report, design, settings, pin_order):
    lx, ly, ux, uy = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = sorted(name for name, pin in signal.items() if pin["box"] is None or abs(pin["box"][3] - uy) > 1e-3)
    detail = f"{len(signal) - len(off_edge)} of {len(signal)} signal pins on the north edge"
    if off_edge:
        detail += f"; elsewhere: {', '.join(off_edge[:5])}"
    report.item("pin edge", bool(signal) and not off_edge, detail)

    layers = {pin["layer"] for pin in signal.values() if pin["layer"]}
    wrong_layer = sorted(name for name, pin in signal.items() if pin["layer"] not in PIN_LAYERS)
    report.item("pin layers", not wrong_layer and settings.get("BANK_PIN_LAYER") in PIN_LAYERS,
                f"signal pins on {', '.join(sorted(layers)) or 'none'}, BANK_PIN_LAYER {settings.get('BANK_PIN_LAYER')}"
                + (f"; off {'/'.join(sorted(PIN_LAYERS))}: {', '.join(wrong_layer[:5])}" if wrong_layer else ""))

    def order_key(name):
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        return (pin_order.index(base) if base in pin_order else len(pin_order), index)

    placed = [name for name, pin in signal.items() if pin["box"]]
    by_place = sorted(placed, key=lambda name: signal[name]["box"][0])
    by_order = sorted(placed, key=order_key)
    unknown = sorted({re.sub(r"\[\d+\]$", "", name) for name in placed} - set(pin_order))
    first_out = next((a for a, b in zip(by_place, by_order) if a != b), None)
    report.item("pin order", not unknown and first_out is None,
                "west to east as the flow's pin order" if not unknown and first_out is None else
                (f"ports outside the order: {', '.join(unknown)}" if unknown else f"first out of order: {first_out}"))


def check_macros(report, design):
    macros = {name: component for name, component in design["components"].items() if "fakeram" in component["master"] or "fakeregfile" in component["master"]}
    if not macros:
        report.item("macro orientation", False, "no macros found")
        report.item("macro halos", False, "no macros found")
        return
    rotated = sorted(f"{name} {component['orient']}" for name, component in macros.items() if component["orient"] not in ALLOWED_MACRO_ORIENTS)
    tags = {name: component["orient"] for name, component in macros.items() if component["master"] == TAG_MASTER}
    tags_alike = len(tags) >= 2 and len(set(tags.values())) == 1
    report.item("macro orientation", not rotated and tags_alike,
                ", ".join(f"{name} {component['orient']}" for name, component in sorted(macros.items()))
                + ("" if tags_alike else "; tag macros differ or are missing")
                + (f"; rotated: {', '.join(rotated)}" if rotated else ""))
    no_halo = sorted(name for name, component in macros.items() if not component["halo"] or min(component["halo"]) <= 0)
    report.item("macro halos", not no_halo,
                f"every macro has a keep-out" if not no_halo else f"no halo on {', '.join(no_halo)}")


def check_layers(report, design, settings):
    top = layer_number(TOP_ROUTING_LAYER)
    setting = settings.get("MAX_ROUTING_LAYER", "")
    high = sorted(layer for layer in design["wire_layers"] if layer_number(layer) > top)
    pin_high = sorted(name for name, pin in design["pins"].items() if pin["layer"] and layer_number(pin["layer"]) > top)
    passed = bool(re.fullmatch(r"M\d+", setting)) and layer_number(setting) <= top and not high and not pin_high
    report.item("routing layers", passed,
                f"MAX_ROUTING_LAYER {setting or 'unset'}, wires on {', '.join(sorted(design['wire_layers'])) or 'none'}"
                + (f"; above {TOP_ROUTING_LAYER}: {', '.join(high + pin_high)}" if high or pin_high else ""))


def check_chains(report, design, settings):
    components = design["components"]
    nets = design["nets"]
    spares = spare_names.Spares((name, component["master"]) for name, component in components.items())
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDF") and name not in spares.registers}
    repeaters = {name for name, component in components.items() if re.match(r"^(BUF|INV|HB)", component["master"])}
    net_of_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net

    def next_stage(net, index):
        """Scan inputs and scan_out reached from a net, through buffers and inverters that repair put in."""
        found, reached, queue, visited = [], False, [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin == f"scan_out[{index}]":
                    reached = True
                elif inst in scan_flops and pin == "SI":
                    found.append(inst)
                elif inst in spares.registers and pin == "SI":
                    stitched.add(inst)
                elif inst in repeaters and pin == "A" and (inst, "Y") in net_of_pin:
                    queue.append(net_of_pin[(inst, "Y")])
        return found, reached

    stitched = set()
    scan_in = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))
    lengths = []
    seen = set()
    faults = [f"spare registers: {fault}" for fault in spares.faults]
    for index in scan_in:
        net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while True:
            if net is None:
                faults.append(f"chain {index} ends without a net after {length} flops")
                break
            following, reached = next_stage(net, index)
            if reached and not following:
                break
            if len(following) != 1:
                faults.append(f"chain {index} has {len(following)} successors after {length} flops")
                break
            inst = following[0]
            if inst in seen:
                faults.append(f"chain {index} meets {inst} a second time")
                break
            seen.add(inst)
            length += 1
            net = net_of_pin.get((inst, "QN"))
        lengths.append(length)
    scan_enable = net_of_pin.get(("PIN", "scan_en"))
    no_enable = sorted(flop for flop in scan_flops if net_of_pin.get((flop, "SE")) is None)
    if scan_enable is None:
        faults.append("scan_en drives nothing")
    if no_enable:
        faults.append(f"{len(no_enable)} scan flops without SE")
    left_out = len(scan_flops - seen)
    if left_out:
        faults.append(f"{left_out} scan flops on no chain")
    if stitched:
        faults.append(f"{len(stitched)} spare registers on a chain, such as {sorted(stitched)[0]}")
    if not scan_in or not scan_flops:
        faults.append(f"{len(scan_in)} scan inputs and {len(scan_flops)} scan flops")
    longest = max(lengths) if lengths else 0
    shortest = min(lengths) if lengths else 0
    balance = (longest - shortest) / longest if longest else 1.0
    limit = int(settings.get("BANK_SCAN_MAX_FLOPS", CHAIN_MAX_FLOPS))
    passed = not faults and longest <= CHAIN_MAX_FLOPS and limit <= CHAIN_MAX_FLOPS and balance <= CHAIN_BALANCE
    report.item("scan chains", passed,
                f"{len(lengths)} chains of {shortest} to {longest} flops, spread {100 * balance:.1f}% "
                f"(at most {CHAIN_MAX_FLOPS}, spread {100 * CHAIN_BALANCE:.0f}%)"
                + (f", {len(spares.registers)} spare registers in {spares.islands} islands set aside" if spares.islands else "")
                + (f"; {'; '.join(faults[:4])}" if faults else ""))


def check_vt(report, design):
    counts = {"R": 0, "SL": 0, "L": 0}
    for component in design["components"].values():
        match = re.search(r"_ASAP7_75t_(R|SL|L)$", component["master"])
        if match and not PHYSICAL_ONLY.match(component["master"]):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    report.item("vt mix", total > 0 and counts["L"] == 0 and share <= SLVT_SHARE,
                f"{total} cells, SLVT {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%), LVT {counts['L']}")


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeregfile_128x64.lef", "fakeram_256x64.lef"]
    return [os.path.join(platform, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description="Hold the bank's floorplan, placed design and flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--pins", help="the pin script that holds pin_order (default: pins.tcl beside the config)")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", help="DEF of the placed design, with the chains stitched")
    parser.add_argument("--floorplan-only", action="store_true", help="judge the floorplan alone; chains and Vt are not judged")
    parser.add_argument("--lef", action="append", help="LEF files for cell sizes (default: the platform's)")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_make_settings(args.config)
        pin_order = read_pin_order(args.pins or os.path.join(os.path.dirname(args.config), "pins.tcl"))
        lefs = args.lef or default_lefs()
        for lef in lefs:
            if not os.path.isfile(lef):
                raise FileNotFoundError(lef)
        sizes = read_lef_sizes(lefs)
        floorplan = read_def(args.floorplan)
        if args.placed is None and not args.floorplan_only:
            raise ValueError("no placed design given; pass --placed, or --floorplan-only to leave out chains and Vt")
        placed = read_def(args.placed) if args.placed else None
    except (OSError, ValueError) as error:
        print(f"FAIL  inputs                 {error}")
        return 1

    check_outline(report, floorplan, settings, sizes)
    last = placed or floorplan
    check_pins(report, last, settings, pin_order)
    check_macros(report, last)
    check_layers(report, last, settings)
    if placed:
        check_chains(report, placed, settings)
        check_vt(report, placed)
    else:
        print("NOTE  scan chains, vt mix  not judged: floorplan only")
    print(f"{report.misses} misses" if report.misses else "all items pass")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

import netlist_graph as graph
import spare_names

KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")

# CELL KINDS
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DATA_PINS = {"D", "ENA"}


def cell_family(master):
    return re.sub(r"(x\d.*|xp\d.*|_ASAP7.*)$", "", master)


# NAME CLASSES
# The first rule that matches an instance name decides its class and group. Rules exist
# only for names seen in the final netlists or made by the flow's own scripts, and any
# other name is listed by its prefix.
NAME_RULES = [
    ("hold buffers", "hold repair (hold)", r"hold\d+$"),
    ("hold buffers", "post-route ECO (shift_hold_drive)", r"shift_hold_drive_\d+$"),
    ("hold buffers", "post-route ECO delay cells (eco_hold)", r"eco_hold_\d+$"),
    ("hold buffers", "post-route ECO pin buffers (eco_hold_drive)", r"eco_hold_drive_\d+$"),
    ("design repair", "slew (load_slew)", r"load_slew\d+$"),
    ("design repair", "wire length (max_length)", r"max_length\d+$"),
    ("design repair", "wire (wire)", r"wire\d+$"),
    ("timing repair", "rebuffer (rebuffer)", r"rebuffer\d+$"),
    ("timing repair", "rebuilt cone (remap)", r"remap\d+$"),
    ("port buffers", "input (input)", r"input\d+$"),
    ("port buffers", "output (output)", r"output\d+$"),
    ("clock trees", "trunk (trunk_)", r"trunk_"),
    ("clock trees", "taps (tap_)", r"tap_"),
    ("clock trees", "padding (clock_pad_)", r"clock_pad_"),
    ("clock trees", "shared padding (clock_share_)", r"clock_share_"),
    ("clock trees", "clock ports (clock_port_)", r"clock_port_"),
    ("clock trees", "group 0 balance (clock_balance_)", r"clock_balance_"),
    ("clock trees", "tree builder (clkbuf_)", r"clkbuf_"),
    ("scan stitch", "chain buffers (scan_buffer_)", r"scan_buffer_"),
    ("scan stitch", "lockup latches (scan_lockup_)", r"scan_lockup_"),
    ("functional ECO", "revision gates (r*_eco_)", r"r\d+_eco_"),
]
CLASS_ORDER = ["synthesized", "hold buffers", "design repair", "timing repair", "port buffers", "clock trees",
               "scan-enable tree", "scan stitch", "tie copies", "functional ECO", "spare", "physical only", "other"]
SOURCES = ["register", "input port", "logic", "partition", "other"]
TARGETS = ["scan input", "data input", "partition", "output port", "other"]


class CountError(Exception):
    pass


# CONNECTIVITY
class Design:
    def __init__(self, module, masters, partitions):
        self.module = module
        self.masters = masters
        self.partitions = partitions
        self.netlist = graph.Netlist(module, {}, masters)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.partition_pins = collections.defaultdict(list)
        for name, (master, pins) in module.instances.items():
            if master not in partitions and master not in masters:
                raise CountError(f"instance {name}: cell {master} is neither in the LEF nor a partition")
            for pin, bit in pins.items():
                net = self.netlist.find(bit)
                if master in partitions:
                    self.partition_pins[net].append((name, pin))
                elif masters[master]["pins"].get(pin, "input") == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.module.instances[name][0]

    def pin_net(self, name, pin):
        pins = self.module.instances[name][1]
        if pin not in pins:
            raise CountError(f"buffer {name} has no {pin} pin connected, so its chain cannot be traced")
        return self.netlist.find(pins[pin])

    def buffer_pins(self, name):
        pins = self.masters[self.master(name)]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise CountError(f"buffer {name} ({self.master(name)}) has no single input and output in the LEF")
        return inputs[0], outputs[0]

    def ports_on(self, net, direction):
        return [port for port in self.netlist.port_of.get(net, []) if self.module.ports[port] == direction]

    # Backward from a buffer through buffers to the pin that drives the chain.
    def trace_source(self, name):
        seen = set()
        while True:
            seen.add(name)
            net = self.pin_net(name, self.buffer_pins(name)[0])
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                raise CountError(f"net {net} has {len(drivers)} drivers")
            if drivers:
                driver = drivers[0][0]
                master = self.master(driver)
                if BUFFER.match(master):
                    if driver in seen:
                        raise CountError(f"buffer loop through {driver}")
                    name = driver
                    continue
                if REGISTER.match(master):
                    return "register", driver
                if TIE.match(master):
                    return "other", driver
                return "logic", driver
            ports = self.ports_on(net, "input")
            if ports:
                return "input port", ports[0]
            if self.partition_pins.get(net):
                return "partition", "/".join(self.partition_pins[net][0])
            if net.startswith("const"):
                return "other", net
            raise CountError(f"net {net} before buffer {name} has no driver")

    # Forward from a buffer through buffers to every pin that is not a buffer input.
    def trace_targets(self, name):
        targets = []
        seen = {name}
        stack = [name]
        while stack:
            buffer = stack.pop()
            net = self.pin_net(buffer, self.buffer_pins(buffer)[1])
            targets.extend(("output port", port) for port in self.ports_on(net, "output"))
            targets.extend(("partition", f"{inst}/{pin}") for inst, pin in self.partition_pins.get(net, []))
            for load, pin in self.loads.get(net, []):
                master = self.master(load)
                if BUFFER.match(master):
                    if load in seen:
                        raise CountError(f"buffer loop through {load}")
                    seen.add(load)
                    stack.append(load)
                elif SCAN_FLOP.match(master) and pin == "SI":
                    targets.append(("scan input", f"{load}/{pin}"))
                elif REGISTER.match(master) and pin in DATA_PINS:
                    targets.append(("data input", f"{load}/{pin}"))
                else:
                    targets.append(("other", f"{load}/{pin}"))
        if not targets:
            raise CountError(f"buffer {name} drives no pin, so its chain cannot be traced")
        return targets

    def scan_enable_tree(self, port):
        if port not in self.module.ports:
            raise CountError(f"no scan-enable port {port}")
        # Repairs build the tree of buffers and of pairs of inverters; the inverters of synthesis end it.
        tree = set()
        stack = [self.netlist.find(port)]
        while stack:
            for load, _ in self.loads.get(stack.pop(), []):
                master = self.master(load)
                added = INVERTER.match(master) and any(re.match(rule, load) for _, _, rule in NAME_RULES)
                if (BUFFER.match(master) or added) and load not in tree:
                    tree.add(load)
                    stack.append(self.pin_net(load, self.buffer_pins(load)[1]))
        return tree


# CLASSES
def name_prefix(name):
    return re.sub(r"\d.*$", "", name) or name


def classify(name, master, scan_enable):
    if PHYSICAL.match(master):
        return "physical only", master.split("_")[0]
    if spare_names.is_spare(name):
        return "spare", "flops (spare_)" if spare_names.is_spare_register(name, master) else "gates and ties (spare_)"
    for kind, group, pattern in NAME_RULES:
        if re.match(pattern, name):
            if name in scan_enable and kind != "hold buffers":
                return "scan-enable tree", group
            return kind, group
    if name in scan_enable:
        return "scan-enable tree", "other names"
    # The layout copies a synthesized tie cell once for each load and names every
    # copy after its load with a counter, so a copy can carry a synthesized name.
    if TIE.match(master) and re.search(r"_\d+$", name):
        return "tie copies", "tie copies (<load>_N)"
    if re.fullmatch(r"_\d+_", name) or "." in name:
        return "synthesized", "scan flops" if SCAN_FLOP.match(master) else "other cells"
    return "other", name_prefix(name)


def cell_area(masters, master):
    size = masters[master]["size"]
    return size[0] * size[1] if size else 0.0


def count(path, masters, partitions, scan_enable_port, synth_path):
    # A cut-off file would otherwise be reported by the parser as a strange instance.
    with graph.open_text(path) as handle:
        if not handle.read().rstrip().endswith("endmodule"):
            raise CountError(f"{path} does not end with endmodule, so it is cut off")
    modules = graph.read_verilog([path])
    if "goby_olu" not in modules:
        raise CountError(f"{path}: no module goby_olu")
    module = modules["goby_olu"]
    design = Design(module, masters, partitions)
    scan_enable = design.scan_enable_tree(scan_enable_port)

    classes = {kind: {"cells": 0, "area_um2": 0.0, "groups": collections.Counter()} for kind in CLASS_ORDER}
    group_area = collections.Counter()
    hold_cells = []
    partition_count = 0
    scan_inputs = data_inputs = 0
    for name, (master, pins) in module.instances.items():
        if master in partitions:
            partition_count += 1
            continue
        kind, group = classify(name, master, scan_enable)
        area = cell_area(masters, master)
        classes[kind]["cells"] += 1
        classes[kind]["area_um2"] += area
        classes[kind]["groups"][group] += 1
        group_area[(kind, group)] += area
        if kind == "hold buffers":
            if not BUFFER.match(master):
                raise CountError(f"hold cell {name} is a {master}, not a buffer")
            hold_cells.append(name)
        if kind == "spare":
            continue
        if SCAN_FLOP.match(master) and "SI" in pins:
            scan_inputs += 1
        if REGISTER.match(master):
            data_inputs += sum(1 for pin in pins if pin in DATA_PINS)
    if classes["synthesized"]["cells"] == 0:
        raise CountError(f"{path}: no synthesized cell found")
    spares = spare_names.Spares((name, master) for name, (master, _) in module.instances.items())

    # HOLD CHAINS
    table = collections.Counter()
    mixed = 0
    held_scan = set()
    held_data = set()
    other_targets = collections.Counter()
    on_scan = 0
    for name in hold_cells:
        source, _ = design.trace_source(name)
        targets = design.trace_targets(name)
        kinds = {kind for kind, _ in targets}
        target = next(kind for kind in TARGETS if kind in kinds)
        table[(source, target)] += 1
        mixed += len(kinds) > 1
        on_scan += "scan input" in kinds
        held_scan.update(pin for kind, pin in targets if kind == "scan input")
        held_data.update(pin for kind, pin in targets if kind == "data input")
        if target == "other":
            for _, pin in targets:
                load, load_pin = pin.rsplit("/", 1)
                other_targets[f"{cell_family(design.master(load))}/{load_pin}"] += 1

    result = {
        "netlist": path,
        "partitions": partition_count,
        "top_cells": sum(entry["cells"] for entry in classes.values()),
        "spares": {"islands": spares.islands, "registers": len(spares.registers), "faults": spares.faults},
        "classes": {kind: {"cells": entry["cells"], "area_um2": round(entry["area_um2"], 2),
                           "groups": {group: {"cells": cells, "area_um2": round(group_area[(kind, group)], 2)}
                                      for group, cells in entry["groups"].most_common()}}
                    for kind, entry in classes.items()},
        "hold": {
            "cells": len(hold_cells),
            "on_scan_links": on_scan,
            "chains": [{"from": source, "to": target, "cells": cells} for (source, target), cells in table.most_common()],
            "feeding_several_kinds": mixed,
            "other_targets": dict(other_targets.most_common()),
            "scan_links": {"with_hold": len(held_scan), "total": scan_inputs},
            "data_inputs": {"with_hold": len(held_data), "total": data_inputs},
        },
    }
    if synth_path:
        result["synthesis"] = compare_synthesis(synth_path, module, partitions, scan_enable)
    return result


# SYNTHESIS NETLIST
def compare_synthesis(path, module, partitions, scan_enable):
    modules = graph.read_verilog([path])
    if "goby_olu" not in modules:
        raise CountError(f"{path}: no module goby_olu")
    synthesized = {name: master for name, (master, _) in modules["goby_olu"].instances.items()
                   if master not in partitions}
    final = {name: master for name, (master, _) in module.instances.items() if master not in partitions}
    kept = [name for name in synthesized if name in final]
    swapped = sum(1 for name in kept if synthesized[name].startswith("DFF") and SCAN_FLOP.match(final[name]))
    resized = sum(1 for name in kept if final[name] != synthesized[name]) - swapped
    removed = collections.Counter(cell_family(synthesized[name]) for name in synthesized if name not in final)
    added_as_synthesized = sum(1 for name, master in final.items() if name not in synthesized
                               and classify(name, master, scan_enable)[0] == "synthesized")
    return {"netlist": path, "cells": len(synthesized), "kept": len(kept), "scan_swapped": swapped,
            "resized": resized, "removed": sum(removed.values()), "removed_by_cell": dict(removed.most_common()),
            "named_as_synthesized_but_new": added_as_synthesized}


# REPORT
def report(result):
    print(f"top cells of goby_olu in {result['netlist']}: {result['top_cells']:,} "
          f"(and {result['partitions']} partition instances)")
    print()
    print(f"{'class':<44} {'cells':>8} {'area um2':>10}")
    for kind in CLASS_ORDER:
        entry = result["classes"][kind]
        if entry["cells"] == 0 and kind not in ("synthesized", "hold buffers", "physical only"):
            continue
        print(f"{kind:<44} {entry['cells']:>8,} {entry['area_um2']:>10,.1f}")
        for group, figures in entry["groups"].items():
            print(f"  {group:<42} {figures['cells']:>8,} {figures['area_um2']:>10,.1f}")
        if kind == "physical only" and entry["cells"] == 0:
            print("  (fill, tap and decap cells are not in the netlist)")

    hold = result["hold"]
    cells = {(row["from"], row["to"]): row["cells"] for row in hold["chains"]}
    print()
    print("hold buffers by chain, from the pin that drives it to the first pin that is not a buffer input")
    corner = "from \\ to"
    print(f"{corner:<12}" + "".join(f"{target:>13}" for target in TARGETS) + f"{'all':>9}")
    for source in SOURCES:
        row = [cells.get((source, target), 0) for target in TARGETS]
        print(f"{source:<12}" + "".join(f"{value:>13,}" for value in row) + f"{sum(row):>9,}")
    columns = [sum(cells.get((source, target), 0) for source in SOURCES) for target in TARGETS]
    print(f"{'all':<12}" + "".join(f"{value:>13,}" for value in columns) + f"{sum(columns):>9,}")
    print("A chain that reaches pins of several kinds is counted under the first kind of the header.")
    print(f"hold buffers whose chain reaches pins of several kinds: {hold['feeding_several_kinds']:,}")
    print(f"hold buffers whose chain reaches a scan input: {hold['on_scan_links']:,}")
    print(f"scan links (SI of top scan flops) with a hold buffer: "
          f"{hold['scan_links']['with_hold']:,} of {hold['scan_links']['total']:,}")
    print(f"register data inputs with a hold buffer: {hold['data_inputs']['with_hold']:,} of {hold['data_inputs']['total']:,}")
    print(f"spare registers set aside: {result['spares']['registers']:,} in {result['spares']['islands']:,} islands")
    if hold["other_targets"]:
        print("pins reached by chains counted as other: " +
              ", ".join(f"{pin} {cells}" for pin, cells in hold["other_targets"].items()))

    synthesis = result.get("synthesis")
    if synthesis:
        print()
        print(f"synthesis netlist {synthesis['netlist']}: {synthesis['cells']:,} cells, {synthesis['kept']:,} kept by name "
              f"({synthesis['scan_swapped']:,} swapped for scan flops, {synthesis['resized']:,} on another cell), "
              f"{synthesis['removed']:,} removed")
        print("removed by cell: " + ", ".join(f"{cell} {cells}" for cell, cells in synthesis["removed_by_cell"].items()))
        print(f"classed as synthesized but absent from synthesis: {synthesis['named_as_synthesized_but_new']:,}")


def main():
    parser = argparse.ArgumentParser(description="Count the top's own cells of a final netlist by class.")
    parser.add_argument("netlist")
    parser.add_argument("--json", help="write the figures to this file")
    parser.add_argument("--max-hold", type=int, help="fail when the hold buffers exceed this count")
    parser.add_argument("--max-hold-scan", type=int, help="fail when the hold buffers on scan links exceed this count")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's R, L and SL libraries)")
    parser.add_argument("--partition", action="append", help="hardened partition cell (default: olu_bank)")
    parser.add_argument("--scan-enable", default="scan_en", help="scan-enable port")
    parser.add_argument("--synth", help="synthesis netlist to compare names with")
    arguments = parser.parse_args()

    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or [os.path.join(folder, name) for name in KIT_LEFS]
    try:
        masters = graph.read_lef(lefs)
        if not masters:
            raise CountError("no cell in " + " ".join(lefs))
        result = count(arguments.netlist, masters, set(arguments.partition or ["olu_bank"]),
                       arguments.scan_enable, arguments.synth)
    except (CountError, graph.ParseError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR: {error}")
        return 2

    report(result)
    failures = [f"spare registers: {fault}" for fault in result["spares"]["faults"]]
    if arguments.max_hold is not None and result["hold"]["cells"] > arguments.max_hold:
        failures.append(f"hold buffers {result['hold']['cells']:,} exceed --max-hold {arguments.max_hold:,}")
    if arguments.max_hold_scan is not None and result["hold"]["on_scan_links"] > arguments.max_hold_scan:
        failures.append(f"hold buffers on scan links {result['hold']['on_scan_links']:,} "
                        f"exceed --max-hold-scan {arguments.max_hold_scan:,}")
    result["bounds"] = {"max_hold": arguments.max_hold, "max_hold_scan": arguments.max_hold_scan, "failures": failures}
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=2)
            handle.write("\n")
    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

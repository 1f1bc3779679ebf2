#!/usr/bin/env python3
"""Sources and connections of a spare-cell fix on a routed netlist.

candidates: every net of the netlist whose logic function equals one of the fix's
functions, found by simulating the fan-in of the registers' data pins with random
register states, with the place of its driver.

plan: the spare pins that the fix connects and the net of each, with every source
taken from its nearest matching net whose timing allows the new load. The new
data function of each register is simulated against the fix's added term.
"""
import argparse
import glob
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph as graph  # noqa: E402

WORDS = 8192
MASK = (1 << WORDS) - 1
FLOP = re.compile(r"^(SDF|DFF)")
PAD = re.compile(r"^(HB\d)")
PAD_NAME = re.compile(r"^(hold|eco_hold)")
SETUP_FLOOR_PS = 100.0
HOLD_FLOOR_PS = 20.0


# LIBERTY
def read_functions(folder):
    functions = {}
    paths = sorted(glob.glob(str(Path(folder) / "*.lib")))
    if not paths:
        raise SystemExit(f"eco_taps: no Liberty file in {folder}")
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_expression(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ")


# DEF PLACES
def read_places(path):
    places = {}
    inside = False
    with graph.open_text(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[graph.def_unescape(match.group(1))] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not places:
        raise SystemExit(f"eco_taps: no component read from {path}")
    return places


# SIMULATION
class Simulator:
    def __init__(self, netlist, functions, seed=1):
        self.netlist = netlist
        self.top = netlist.module
        self.functions = functions
        self.random = random.Random(seed)
        self.state = {}
        self.value = {}
        self.driver = {}

    def variable(self, name):
        if name not in self.state:
            self.state[name] = self.random.getrandbits(WORDS)
        return self.state[name]

    def evaluate(self, net):
        net = self.netlist.find(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            drivers = self.netlist.drivers.get(current, [])
            if not drivers:
                self.value[current] = self.variable("port:" + current)
                stack.pop()
                continue
            instance, pin = drivers[0]
            master = self.netlist.master(instance)
            self.driver[current] = (instance, pin)
            if FLOP.match(master):
                state = self.variable("reg:" + instance)
                self.value[current] = (~state & MASK) if pin == "QN" else state
                stack.pop()
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                self.value[current] = self.variable(f"leaf:{instance}/{pin}")
                stack.pop()
                continue
            inputs = {}
            missing = []
            for input_pin, input_net in self.top.instances[instance][1].items():
                if input_pin == pin or self.netlist.direction(master, input_pin) != "input":
                    continue
                input_net = self.netlist.find(input_net)
                if input_net in self.value:
                    inputs[input_pin] = self.value[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            self.value[current] = eval(python_expression(function), {}, inputs) & MASK
            stack.pop()
        return self.value[net]


def register_instance(top, name):
    found = [inst for inst in top.instances if inst == name or inst.startswith(name + "$")]
    if len(found) != 1:
        raise SystemExit(f"eco_taps: register {name} matches {len(found)} instances")
    return found[0]


def load_design(args):
    fix = json.loads(Path(args.fix).read_text())
    modules = graph.read_verilog([args.netlist])
    if args.top not in modules:
        raise SystemExit(f"eco_taps: no module {args.top} in {args.netlist}")
    netlist = graph.Netlist(modules[args.top], modules, {})
    simulator = Simulator(netlist, read_functions(args.liberty))
    registers = {key: register_instance(netlist.module, name) for key, name in fix["registers"].items()}

    # Every register of the slave takes part, so that its whole decode is searched.
    unit = fix["registers"]["rdata0"].split(".")[0] + "."
    for instance, (master, _) in netlist.module.instances.items():
        if instance.startswith(unit) and FLOP.match(master):
            data = netlist.net(instance, "D")
            if data is not None:
                simulator.evaluate(data)

    signals = {}
    for key, name in fix["signals"].items():
        if name.startswith("port:"):
            signals[key] = simulator.variable("port:" + netlist.find(name[5:]))
        else:
            signals[key] = simulator.variable("reg:" + register_instance(netlist.module, name))
    functions = {key: eval(text, {}, dict(signals)) & MASK for key, text in fix["functions"].items()}
    return fix, netlist, simulator, registers, signals, functions


# CANDIDATES
def candidates(args):
    fix, netlist, simulator, registers, signals, functions = load_design(args)
    places = read_places(args.def_file)
    rows = []
    for key, signature in functions.items():
        matches = [net for net, value in simulator.value.items() if value == signature and net in simulator.driver]
        if not matches:
            raise SystemExit(f"eco_taps: no net carries {key}")
        for net in sorted(matches):
            instance, pin = simulator.driver[net]
            x, y = places.get(instance, (None, None))
            if x is None:
                raise SystemExit(f"eco_taps: driver {instance} of {net} is not placed in the DEF")
            rows.append((key, net, instance, pin, x, y))
    with open(args.out, "w") as handle:
        handle.write("function\tnet\tdriver\tpin\tx\ty\n")
        for row in rows:
            handle.write("%s\t%s\t%s\t%s\t%.3f\t%.3f\n" % row)
    endpoints = [f"{registers[key]}/D" for key in sorted(registers)]
    old_data = [netlist.net(registers[key], "D") for key in sorted(registers)]
    Path(args.endpoints).write_text("".join(pin + "\n" for pin in endpoints))
    nets = sorted({row[1] for row in rows} | set(old_data))
    Path(args.nets).write_text("".join(net + "\n" for net in nets))
    print(f"eco_taps: {len(rows)} candidate nets for {len(functions)} functions, {len(endpoints)} endpoints")


# PLAN
def read_timing(paths):
    worst = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("kind\t"):
            raise SystemExit(f"eco_taps: {path} is not a timing table")
        for line in lines[1:]:
            kind, name, check, slack, _, _ = line.split("\t")
            if kind != "net":
                continue
            value = float("inf") if slack == "unconstrained" else float(slack)
            key = (name, check)
            worst[key] = min(worst.get(key, float("inf")), value)
    if not worst:
        raise SystemExit("eco_taps: no net in the timing tables")
    return worst


def padded(netlist, net):
    """True when every path from an input port to the net passes a hold pad."""
    stack = [(netlist.find(net), False)]
    seen = set()
    while stack:
        current, behind_pad = stack.pop()
        if (current, behind_pad) in seen:
            continue
        seen.add((current, behind_pad))
        drivers = netlist.drivers.get(current, [])
        if not drivers:
            if current in netlist.port_of and not behind_pad:
                return False
            continue
        instance, pin = drivers[0]
        master = netlist.master(instance)
        if FLOP.match(master):
            continue
        pad = behind_pad or bool(PAD.match(master)) or bool(PAD_NAME.match(instance))
        for input_pin, input_net in netlist.module.instances[instance][1].items():
            if input_pin != pin and netlist.direction(master, input_pin) == "input":
                stack.append((netlist.find(input_net), pad))
    return True


def plan(args):
    fix, netlist, simulator, registers, signals, functions = load_design(args)
    places = read_places(args.def_file)
    timing = read_timing(args.timing)
    candidates_of = {}
    for line in Path(args.candidates).read_text().splitlines()[1:]:
        key, net, driver, pin, x, y = line.split("\t")
        candidates_of.setdefault(key, []).append((net, driver, float(x), float(y)))

    rows = []
    outputs = {}
    values = {}
    sources = []
    for gate in fix["gates"]:
        instance = f"spare_{gate['island']}_{gate['cell']}"
        if instance not in netlist.module.instances or instance not in places:
            raise SystemExit(f"eco_taps: no spare {instance}")
        outputs[f"{gate['island']}.{gate['cell']}"] = f"eco_r3_{gate['island']}_{gate['cell']}"
    for gate in fix["gates"]:
        island, cell = gate["island"], gate["cell"]
        instance = f"spare_{island}_{cell}"
        master = netlist.master(instance)
        gx, gy = places[instance]
        inputs = {}
        for pin, source in gate["pins"].items():
            if source == "high":
                net = f"spare_{island}_hi"
                rows.append((f"spare_{island}_tiehi", "H", net, "tie"))
                inputs[pin] = MASK
            elif source in outputs:
                net = outputs[source]
                inputs[pin] = values[source]
            elif source.endswith(".D"):
                net = netlist.net(registers[source[:-2]], "D")
                inputs[pin] = simulator.value[net]
                sources.append((instance, pin, net, "data", 0.0))
            else:
                choices = []
                for net_name, driver, x, y in candidates_of.get(source, []):
                    setup = timing.get((net_name, "setup"))
                    hold = timing.get((net_name, "hold"))
                    if setup is None or hold is None:
                        raise SystemExit(f"eco_taps: {net_name} was not timed")
                    if setup < SETUP_FLOOR_PS or hold < HOLD_FLOOR_PS:
                        continue
                    if source in fix["padded"] and not padded(netlist, net_name):
                        continue
                    choices.append((abs(x - gx) + abs(y - gy), net_name))
                if not choices:
                    raise SystemExit(f"eco_taps: no usable net carries {source}")
                distance, net = min(choices)
                inputs[pin] = simulator.value[netlist.find(net)]
                sources.append((instance, pin, net, source, distance))
            rows.append((instance, pin, net, "input"))
        function = simulator.functions[master]
        output_pin = [pin for pin in function if netlist.direction(master, pin) == "output"]
        if len(output_pin) != 1:
            raise SystemExit(f"eco_taps: {master} has no single output")
        output_pin = output_pin[0]
        key = f"{island}.{cell}"
        values[key] = eval(python_expression(function[output_pin]), {}, inputs) & MASK
        rows.append((instance, output_pin, outputs[key], "output"))
        if "drives" in gate:
            register = registers[gate["drives"]]
            old = simulator.value[netlist.net(register, "D")]
            term = eval(fix["added_terms"][gate["drives"]], {}, dict(signals, **functions)) & MASK
            if values[key] != (old | term):
                raise SystemExit(f"eco_taps: the new data function of {register} is not the old one with the added term")
            if term == 0 or (term & ~old & MASK) == 0:
                raise SystemExit(f"eco_taps: the added term of {register} changes nothing in simulation")
            rows.append((register, "D", outputs[key], "data"))

    with open(args.out, "w") as handle:
        handle.write("instance\tpin\tnet\tkind\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    with open(args.sources, "w") as handle:
        handle.write("instance\tpin\tnet\tfunction\tdistance_um\n")
        for instance, pin, net, source, distance in sources:
            handle.write(f"{instance}\t{pin}\t{net}\t{source}\t{distance:.1f}\n")
    print(f"eco_taps: {len(rows)} pin connections, {len(sources)} sources, both new data functions as the fix expects")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["candidates", "plan"])
    parser.add_argument("--fix", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--top", default="goby_olu")
    parser.add_argument("--out", required=True)
    parser.add_argument("--endpoints")
    parser.add_argument("--nets")
    parser.add_argument("--candidates")
    parser.add_argument("--timing", nargs="*", default=[])
    parser.add_argument("--sources")
    args = parser.parse_args()
    if args.command == "candidates":
        if not (args.endpoints and args.nets):
            parser.error("candidates needs --endpoints and --nets")
        candidates(args)
    else:
        if not (args.candidates and args.timing and args.sources):
            parser.error("plan needs --candidates, --timing and --sources")
        plan(args)


if __name__ == "__main__":
    main()

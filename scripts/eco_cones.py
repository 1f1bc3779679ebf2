#!/usr/bin/env python3
"""Fan-in cones of the changed registers, as a patch for the routed top.

Reads the revised synthesis netlist and the list of registers whose next state
differs from the release, and writes a Tcl file with the cone's gates, their
connections and the registers' new data nets. Cone leaves are register
outputs, ports and partition pins, which the ECO finds by name in the routed
database. With the release's routed netlist it also counts the gates that the
rewired registers leave without a load.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph as graph  # noqa: E402

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FLOP = re.compile(r"^(DFF|SDF)")


def register_name(instance):
    """RTL name of a register instance: synthesis appends its flop kind, which holds the reset value."""
    return REGISTER_SUFFIX.sub("", instance)


def tcl_word(text):
    return "{" + text + "}"


def read_registers(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    if not names:
        raise SystemExit(f"eco_cones: no registers listed in {path}")
    return names


def cone(netlist, registers):
    """Gates in the fan-in of each register's D pin, stopping at flops, ports and blocks."""
    gates = []
    seen = set()
    leaves = {}
    roots = {}
    stack = []
    for register in registers:
        net = netlist.net(register, "D")
        if net is None:
            raise SystemExit(f"eco_cones: {register} has no D pin in the revised netlist")
        roots[register] = net
        stack.append(net)
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        drivers = netlist.drivers.get(net, [])
        if net in netlist.port_of and not drivers:
            leaves[net] = ("port", netlist.port_of[net][0], "")
            continue
        if len(drivers) != 1:
            raise SystemExit(f"eco_cones: net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        master = netlist.master(instance)
        if FLOP.match(master):
            leaves[net] = ("register", register_name(instance), pin)
            continue
        if not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "SL", "L"))):
            leaves[net] = ("instance", instance, pin)
            continue
        if instance not in seen:
            seen.add(instance)
            gates.append(instance)
            for input_pin, input_net in netlist.module.instances[instance][1].items():
                if netlist.direction(master, input_pin) == "input":
                    stack.append(netlist.find(input_net))
    return gates, leaves, roots


def dead_gates(netlist, registers):
    """Gates of the routed netlist that lose every load once the registers' D pins are rewired."""
    cut = {(register, "D") for register in registers}
    loads = {net: [load for load in sinks if load not in cut] for net, sinks in netlist.loads.items()}
    dead = set()
    stack = [netlist.net(register, "D") for register in registers]
    while stack:
        net = stack.pop()
        if net in netlist.port_of:
            continue
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            continue
        instance, _ = drivers[0]
        master = netlist.master(instance)
        if instance in dead or FLOP.match(master) or master.startswith(("ICG", "CKINV", "TIE")):
            continue
        if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_SL", "_ASAP7_75t_L")):
            continue
        outputs = [netlist.find(n) for p, n in netlist.module.instances[instance][1].items()
                   if netlist.direction(master, p) == "output"]
        if any(loads.get(out) or out in netlist.port_of for out in outputs):
            continue
        dead.add(instance)
        for pin, input_net in netlist.module.instances[instance][1].items():
            if netlist.direction(master, pin) == "input":
                input_net = netlist.find(input_net)
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != instance]
                stack.append(input_net)
    return dead


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revised", help="synthesis netlist of the revised RTL")
    parser.add_argument("registers", help="changed registers, one instance name of the revised netlist a line")
    parser.add_argument("--routed", help="routed netlist of the release, for the count of dead gates")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of blocks, for their pin directions")
    parser.add_argument("--top", default="goby_olu")
    parser.add_argument("--prefix", default="r2_eco")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--summary", required=True, help="counts, one 'name value' a line")
    args = parser.parse_args()

    masters = graph.read_lef(args.lef) if args.lef else {}
    modules = graph.read_verilog([args.revised])
    netlist = graph.Netlist(modules[args.top], modules, masters)
    registers = read_registers(args.registers)
    missing = [name for name in registers if name not in netlist.module.instances]
    if missing:
        raise SystemExit(f"eco_cones: not in the revised netlist: {missing[:5]}")

    gates, leaves, roots = cone(netlist, registers)
    gate_name = {gate: f"{args.prefix}_{index}" for index, gate in enumerate(gates, 1)}
    net_name = {}

    def net_reference(net):
        if net in leaves:
            kind, owner, pin = leaves[net]
            return f"{kind} {tcl_word(owner)} {pin}".rstrip()
        if net not in net_name:
            net_name[net] = f"{args.prefix}_net_{len(net_name) + 1}"
        return f"net {net_name[net]}"

    lines = [f"# Written by scripts/eco_cones.py from {Path(args.revised).name}; do not edit."]
    lines.append("set eco_cells {")
    for gate in gates:
        lines.append(f"  {{{gate_name[gate]} {netlist.master(gate)}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for gate in gates:
        master = netlist.master(gate)
        for pin, net in sorted(netlist.module.instances[gate][1].items()):
            lines.append(f"  {{{gate_name[gate]} {pin} {net_reference(netlist.find(net))}}}")
    lines.append("}")
    lines.append("set eco_roots {")
    for register in registers:
        lines.append(f"  {{{tcl_word(register_name(register))} D {net_reference(roots[register])}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    kinds = {}
    for gate in gates:
        kinds[netlist.master(gate)] = kinds.get(netlist.master(gate), 0) + 1
    summary = [
        f"registers {len(registers)}",
        f"cone_cells {len(gates)}",
        f"cone_nets {len(net_name)}",
        f"leaf_registers {sum(1 for kind, _, _ in leaves.values() if kind == 'register')}",
        f"leaf_ports {sum(1 for kind, _, _ in leaves.values() if kind == 'port')}",
        f"leaf_block_pins {sum(1 for kind, _, _ in leaves.values() if kind == 'instance')}",
    ]
    if args.routed:
        routed_modules = graph.read_verilog([args.routed])
        routed = graph.Netlist(routed_modules[args.top], routed_modules, masters)
        by_name = {register_name(name): name for name, (master, _) in routed.module.instances.items()
                   if FLOP.match(master)}
        absent = [register_name(r) for r in registers if register_name(r) not in by_name]
        if absent:
            raise SystemExit(f"eco_cones: not in the routed netlist: {absent[:5]}")
        for kind, owner, _ in leaves.values():
            if kind == "register" and owner not in by_name:
                raise SystemExit(f"eco_cones: leaf register {owner} is not in the routed netlist")
            if kind == "instance" and owner not in routed.module.instances:
                raise SystemExit(f"eco_cones: leaf instance {owner} is not in the routed netlist")
        dead = dead_gates(routed, [by_name[register_name(r)] for r in registers])
        summary.append(f"dead_cells {len(dead)}")
    for line in summary:
        print(f"eco_cones: {line}")
    Path(args.summary).write_text("\n".join(summary) + "\n")


if __name__ == "__main__":
    main()

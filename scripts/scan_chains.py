#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist_graph as graph
import spare_names

CHAIN_LIMIT = 250


class Context:
    """One instance of a module in the hierarchy being traced."""

    def __init__(self, netlist, prefix="", parent=None, instance=None):
        self.netlist = netlist
        self.prefix = prefix
        self.parent = parent
        self.instance = instance
        self.children = {}

    def child(self, instance, netlists):
        if instance not in self.children:
            master = self.netlist.master(instance)
            self.children[instance] = Context(netlists[master], f"{self.prefix}{instance}/", self, instance)
        return self.children[instance]


class Tracer:
    def __init__(self, modules, top, blocks, masters):
        self.modules = modules
        self.netlists = {name: graph.Netlist(module, modules, masters) for name, module in modules.items()}
        self.root = Context(self.netlists[top])
        self.blocks = blocks
        self.clock_roots = {}

    # FORWARD SEARCH
    def successors(self, context, net, parity):
        """Scan-relevant endpoints reached from a net through repeaters and hierarchy."""
        found = []
        queue = [(context, net, parity)]
        seen = set()
        while queue:
            context, net, parity = queue.pop()
            key = (id(context), net)
            if key in seen:
                continue
            seen.add(key)
            netlist = context.netlist
            for port in netlist.port_of.get(net, []):
                if netlist.module.ports[port] != "output":
                    continue
                if context.parent is None:
                    if re.fullmatch(r"scan_out\[\d+\]", port):
                        found.append(("port", context, port, parity))
                else:
                    outer = context.parent.netlist.net(context.instance, port)
                    if outer is not None:
                        queue.append((context.parent, outer, parity))
            for inst, pin in netlist.loads.get(net, []):
                master = netlist.master(inst)
                if master in self.netlists:
                    inner = context.child(inst, self.netlists)
                    queue.append((inner, inner.netlist.find(pin), parity))
                elif master in self.blocks:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        found.append(("block", context, (inst, int(match.group(1))), parity))
                elif graph.is_scan_flop(master) and pin == "SI":
                    found.append(("flop", context, inst, parity))
                elif re.match(r"^(DLL|DHL)", master) and pin == "D":
                    found.append(("latch", context, inst, parity))
                else:
                    polarity = graph.repeater_polarity(master)
                    if polarity is not None and pin == "A":
                        output = netlist.net(inst, "Y")
                        if output is not None:
                            queue.append((context, output, parity ^ polarity))
        return found

    # CHAINS
    def trace(self, index):
        context = self.root
        net = context.netlist.find(f"scan_in[{index}]")
        elements = []
        parity = 0
        fault = None
        visited = set()
        while True:
            found = self.successors(context, net, 0)
            if len(found) != 1:
                where = elements[-1][1] if elements else f"scan_in[{index}]"
                fault = f"{len(found)} successors after {where}" if found else f"no scan_out reached after {where}"
                return elements, parity, None, fault
            kind, context, item, step = found[0]
            parity ^= step
            if kind == "port":
                return elements, parity, item, None
            if kind == "block":
                inst, chain = item
                table = self.blocks[context.netlist.master(inst)]
                if chain not in table or table[chain]["scan_out"] is None:
                    return elements, parity, None, f"block {inst} has no traced chain {chain}"
                block_chain = table[chain]
                for flop in block_chain["flops"]:
                    elements.append(("flop", f"{context.prefix}{inst}/{flop}", context, inst))
                parity ^= block_chain["inverted"]
                net = context.netlist.net(inst, f"scan_out[{block_chain['scan_out']}]")
                if net is None:
                    return elements, parity, None, f"{inst} scan_out[{block_chain['scan_out']}] is open"
                continue
            name = f"{context.prefix}{item}"
            if name in visited:
                return elements, parity, None, f"loop at {name}"
            visited.add(name)
            elements.append((kind, name, context, item))
            if kind == "flop":
                parity ^= 1
                net = context.netlist.net(item, "QN")
            else:
                net = context.netlist.net(item, "Q")
            if net is None:
                return elements, parity, None, f"{name} has no output net"

    # CLOCK ROOTS
    def clock_root(self, context, net):
        key = (id(context), net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        path = []
        root = None
        while root is None:
            step_key = (id(context), net)
            if step_key in self.clock_roots:
                root = self.clock_roots[step_key]
                break
            path.append(step_key)
            netlist = context.netlist
            drivers = netlist.drivers.get(net, [])
            ports = [port for port in netlist.port_of.get(net, []) if netlist.module.ports[port] != "output"]
            if len(drivers) == 1:
                inst, pin = drivers[0]
                master = netlist.master(inst)
                if master in self.netlists:
                    context = context.child(inst, self.netlists)
                    net = context.netlist.find(pin)
                elif graph.repeater_polarity(master) is not None:
                    net = netlist.net(inst, "A")
                elif master.startswith("ICG") and pin == "GCLK":
                    net = netlist.net(inst, "CLK")
                else:
                    root = f"{context.prefix}{inst}"
                if net is None and root is None:
                    root = f"{context.prefix}{inst}:open"
            elif ports and not drivers:
                if context.parent is None:
                    root = f"port:{ports[0]}"
                else:
                    net = context.parent.netlist.net(context.instance, ports[0])
                    context = context.parent
                    if net is None:
                        root = f"{context.prefix}{ports[0]}:open"
            else:
                root = f"{context.prefix}{net}:{len(drivers)} drivers"
        for step_key in path:
            self.clock_roots[step_key] = root
        return root

    def flop_group(self, context, inst):
        if context.netlist.master(inst) in self.blocks:
            net = context.netlist.net(inst, "clk")
        else:
            net = context.netlist.net(inst, "CLK")
        if net is None:
            return "open"
        return group_of_root(self.clock_root(context, net))

    # INVENTORY
    def storage(self, context=None):
        context = context or self.root
        scan, plain, spares = [], [], []
        for inst, (master, _) in context.netlist.module.instances.items():
            name = f"{context.prefix}{inst}"
            if master in self.netlists:
                inner_scan, inner_plain, inner_spares = self.storage(context.child(inst, self.netlists))
                scan += inner_scan
                plain += inner_plain
                spares += inner_spares
                continue
            if spare_names.is_spare(name):
                spares.append((name, master))
            if master in self.blocks:
                for chain in self.blocks[master].values():
                    scan += [f"{name}/{flop}" for flop in chain["flops"]]
            elif graph.is_scan_flop(master):
                scan.append(name)
            elif graph.is_plain_flop(master):
                plain.append(name)
        return scan, plain, spares


def group_of_root(root):
    match = re.search(r"g_group\[(\d+)\]\.u_mode_mux", root)
    if match:
        return match.group(1)
    if re.search(r"u_group0_mode_mux|u_axi_mux|u_divider_mux", root):
        return "0"
    if root == "port:clk":
        return "clk"
    return f"unknown({root})"


def read_chain_table(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            end = re.fullmatch(r"scan_out\[(\d+)\]", row["scan_out"])
            table[int(row["chain"])] = {
                "scan_out": int(end.group(1)) if end else None,
                "length": int(row["length"]),
                "inverted": int(row["inverted"]),
                "flops": row["flops"].split(),
            }
    return table


def index_ranges(indices):
    indices = sorted(indices)
    spans = []
    for index in indices:
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return " ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in spans)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist or DEF.")
    parser.add_argument("inputs", nargs="+", help="Verilog netlists or a DEF, the top's first")
    parser.add_argument("--top", help="top module (default: the first input's design)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for pin directions")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=TABLE",
                        help="chain table of a hardened block that the inputs hold only as an instance")
    parser.add_argument("--chains", type=int, help="number of chains expected")
    parser.add_argument("--out", required=True, help="chain table to write")
    parser.add_argument("--groups", required=True, help="stagger-group table to write")
    args = parser.parse_args()

    try:
        modules = {}
        first = None
        for path in args.inputs:
            read = graph.read_design([path])
            first = first or next(iter(read))
            modules.update(read)
        masters = graph.read_lef(args.lef)
        blocks = {}
        for item in args.block:
            master, path = item.split("=", 1)
            blocks[master] = read_chain_table(path)
    except (OSError, graph.ParseError, ValueError, KeyError) as error:
        print(f"cannot read the inputs: {error}")
        print("FAIL")
        return 1

    top = args.top or first
    if top not in modules:
        print(f"top module {top} not found")
        print("FAIL")
        return 1
    tracer = Tracer(modules, top, blocks, masters)
    top_module = modules[top]
    inputs = sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in top_module.ports
                    if re.fullmatch(r"scan_in\[\d+\]", port))

    # TRACE
    faults = []
    rows = []
    on_chain = set()
    for index in inputs:
        elements, parity, end, fault = tracer.trace(index)
        flops = [name for kind, name, _, _ in elements if kind == "flop"]
        latches = [name for kind, name, _, _ in elements if kind == "latch"]
        groups = []
        unguarded = 0
        previous = None
        latch_since = False
        for kind, name, context, item in elements:
            if kind == "latch":
                latch_since = True
                continue
            group = tracer.flop_group(context, item)
            if previous is not None and group != previous and not latch_since:
                unguarded += 1
            groups.append(group)
            previous = group
            latch_since = False
        group_set = sorted(set(groups))
        if fault:
            faults.append(f"chain {index}: {fault}")
        elif end != f"scan_out[{index}]":
            faults.append(f"chain {index}: scan_in[{index}] reaches {end}")
        if not flops:
            faults.append(f"chain {index}: no flop")
        if unguarded:
            faults.append(f"chain {index}: crosses between groups {','.join(group_set)} {unguarded} times without a lockup latch")
        if any(group.startswith("unknown") or group == "open" for group in group_set):
            faults.append(f"chain {index}: clock of a flop not traced to a group mux ({group_set[0]})")
        repeated = on_chain.intersection(flops)
        if repeated:
            faults.append(f"chain {index}: {len(repeated)} flops already on another chain")
        on_chain.update(flops)
        rows.append({
            "chain": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": end or "-",
            "length": len(flops),
            "group": "/".join(group_set) if group_set else "-",
            "inverted": parity,
            "lockups": len(latches),
            "flops": flops,
        })

    # SPARE REGISTERS
    # The spare flops stand apart from the chains, one in each spare island.
    scan, plain, spare_cells = tracer.storage()
    spares = spare_names.Spares(spare_cells)
    faults += [f"spare registers: {fault}" for fault in spares.faults]
    for row in rows:
        stitched = spares.registers.intersection(row["flops"])
        if stitched:
            faults.append(f"chain {row['chain']}: holds {len(stitched)} spare registers, such as {sorted(stitched)[0]}")
    unchained = sorted(set(scan) - on_chain - spares.registers)
    if not inputs:
        faults.append("no scan_in port")
    if args.chains is not None and len(inputs) != args.chains:
        faults.append(f"{len(inputs)} scan inputs, {args.chains} expected")
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    # TABLES
    with open(args.out, "w") as handle:
        handle.write("chain\tscan_in\tscan_out\tlength\tgroup\tinverted\tlockups\tflops\n")
        for row in rows:
            handle.write(f"{row['chain']}\t{row['scan_in']}\t{row['scan_out']}\t{row['length']}\t{row['group']}\t"
                         f"{row['inverted']}\t{row['lockups']}\t{' '.join(row['flops'])}\n")
    by_group = collections.defaultdict(list)
    for row in rows:
        by_group[row["group"]].append(row)
    with open(args.groups, "w") as handle:
        handle.write("group\tscan_clock\tparts\tchains\tchain_count\tflops\n")
        for group in sorted(by_group):
            members = by_group[group]
            parts = set()
            for row in members:
                for flop in row["flops"]:
                    parts.add(flop.split("/", 1)[0] if "/" in flop else top)
            clock = ",".join(f"scan_clk{part}" if part.isdigit() else part for part in group.split("/"))
            handle.write(f"{group}\t{clock}\t{' '.join(sorted(parts))}\t{index_ranges(r['chain'] for r in members)}\t"
                         f"{len(members)}\t{sum(r['length'] for r in members)}\n")

    # FIGURES
    lengths = [row["length"] for row in rows]
    longest = max(lengths) if lengths else 0
    shortest = min(lengths) if lengths else 0
    print(f"FIGURE scan_chains {len(rows)}")
    print(f"FIGURE scan_flops_on_chains {len(on_chain)}")
    print(f"FIGURE scan_chain_longest {longest}")
    print(f"FIGURE scan_chain_shortest {shortest}")
    print(f"FIGURE scan_flops_unchained {len(unchained)}")
    print(f"FIGURE flops_without_scan {len(plain)}")
    print(f"FIGURE spare_islands {spares.islands}")
    print(f"FIGURE spare_registers_set_aside {len(spares.registers)}")
    for group in sorted(by_group):
        print(f"FIGURE scan_group_{group}_chains {len(by_group[group])}")
    if longest > CHAIN_LIMIT:
        faults.append(f"longest chain {longest} flops, over {CHAIN_LIMIT}")
    for fault in faults[:20]:
        print(f"miss: {fault}")
    if len(faults) > 20:
        print(f"miss: {len(faults) - 20} more")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

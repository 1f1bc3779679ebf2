#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_sta.tcl")
CORNER_TAGS = {"slow": "SS", "fast": "FF", "typical": "TT"}
GROUPS = (("frag", r"frag_"), ("rel", r"rel_"), ("launch", r"launch_"), ("axi", r"s_axi_"),
          ("reset", r"rst_n$"), ("scan", r"scan_(in|out)\["))


def wrapper(netlist, path):
    """A module with the top's ports that holds one goby_olu, written from the final netlist's port list."""
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module goby_olu\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{netlist} has no module goby_olu")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(2), re.M)
    if not ports:
        raise ValueError(f"{netlist}: no port declarations in goby_olu")
    lines = ["module goby_olu_macro (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in ports]
    lines.append("  goby_olu u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_sta(args, side, corner, mode, wrapper_path):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "VIEW_SIDE": side,
        "VIEW_MODE": mode,
        "VIEW_CORNER": corner,
        "VIEW_BANK_LIB": os.path.join(args.bank_views, f"olu_bank_{corner}.lib"),
        "VIEW_NETLIST": args.netlist,
        "VIEW_SPEF": args.spef,
        "VIEW_LIB": os.path.join(args.views, f"goby_olu_{corner}.lib"),
        "VIEW_WRAPPER": wrapper_path,
    })
    log_path = os.path.join(args.work, f"{side}_{mode}_{corner}.log")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=environment,
                                capture_output=True, text=True, timeout=args.timeout)
        code, output = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        code, output = -1, f"timed out after {args.timeout} s\n"
    except OSError as error:
        code, output = -1, f"cannot start sta: {error}\n"
    with open(log_path, "w") as handle:
        handle.write(output)
    return code, output, log_path


def number(text):
    value = float(text)
    return value if math.isfinite(value) and abs(value) < 1e29 else math.inf


def parse(output):
    """Slack by CRPR setting and port, input loads, insertion delay, missing macro pins, unread inputs and
    the far end of each port's worst setup path."""
    slack = {"1": {}, "0": {}}
    loads, insertion, missing, unread, far = {}, {}, [], set(), {}
    derated = {}
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PORT" and len(fields) == 6:
            slack[fields[1]][fields[2]] = (fields[3], number(fields[4]), number(fields[5]))
        elif fields[0] == "LOAD" and len(fields) == 3:
            loads[fields[1]] = float(fields[2])
        elif fields[0] == "INSERTION" and len(fields) == 5:
            insertion.setdefault((fields[1], fields[2]), (float(fields[3]), float(fields[4])))
        elif fields[0] == "INSERTION_DERATED" and len(fields) == 5:
            derated.setdefault((fields[1], fields[2]), (float(fields[3]), float(fields[4])))
        elif fields[0] == "MISSING":
            missing.append(fields[1])
        elif fields[0] == "UNREAD":
            unread.add(fields[1])
        elif fields[0] == "FAR" and len(fields) == 3:
            far[fields[1]] = fields[2]
    return slack, loads, (insertion, derated), missing, unread, far


def group_of(port, direction):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return f"{name}_{'in' if direction == 'input' else 'out'}"
    return None


def compare_ports(tag, flat, view, unread, far, limits, misses):
    """FIGURE lines of each port group and check, and a miss for each port out of bounds.

    The view may read at most limits[0] ps more slack than the flat top and at most limits[1] ps less.
    An input that nothing reads must have no arcs in the view."""
    optimism, pessimism = limits
    groups = {}
    for port, (direction, _, _) in flat["0"].items():
        group = group_of(port, direction)
        if group:
            groups.setdefault(group, []).append(port)
    for group in sorted(groups):
        for index, check in ((1, "setup"), (2, "hold")):
            worst = {"flat": math.inf, "flat_no_crpr": math.inf, "view": math.inf}
            low, high, compared, skipped, out = math.inf, -math.inf, 0, 0, []
            partitions = sum(1 for port in groups[group] if far.get(port, "").startswith("u_bank"))
            for port in groups[group]:
                if port not in view["0"]:
                    out.append(f"{port} has no pin in the view")
                    continue
                with_credit, plain, modelled = flat["1"][port][index], flat["0"][port][index], view["0"][port][index]
                if port in unread:
                    skipped += 1
                    if not math.isinf(modelled):
                        out.append(f"{port} is read by nothing inside, yet the view times it")
                    continue
                worst["flat"] = min(worst["flat"], with_credit)
                worst["flat_no_crpr"] = min(worst["flat_no_crpr"], plain)
                worst["view"] = min(worst["view"], modelled)
                if math.isinf(plain) and math.isinf(modelled):
                    skipped += 1
                    continue
                if math.isinf(plain) != math.isinf(modelled):
                    out.append(f"{port} is timed on one side only (flat {plain}, view {modelled})")
                    continue
                compared += 1
                low, high = min(low, modelled - plain), max(high, modelled - plain)
                if modelled - plain > optimism or plain - modelled > pessimism:
                    out.append(f"{port} {check} flat {plain:.2f} view {modelled:.2f} ps")
            credit = worst["flat"] - worst["flat_no_crpr"]
            if compared == 0:
                low = high = math.nan
            print(f"FIGURE view_{tag}_{group}_{check}_ps flat {worst['flat']:.2f} crpr_credit {credit:.2f} "
                  f"flat_no_crpr {worst['flat_no_crpr']:.2f} view {worst['view']:.2f} "
                  f"view_minus_flat {low:.2f} {high:.2f} ports {compared} untimed {skipped} "
                  f"in_partitions {partitions}")
            if compared == 0:
                misses.append(f"{tag} {group} {check}: no port is timed")
            for text in out[:5]:
                misses.append(f"{tag} {group} {check}: {text}")
            if len(out) > 5:
                misses.append(f"{tag} {group} {check}: {len(out) - 5} more ports out of bounds")


def compare_loads(tag, flat, view, tolerance, misses):
    gaps = [(abs(view[port] - load), port) for port, load in flat.items() if port in view]
    if not gaps or len(gaps) != len(flat):
        misses.append(f"{tag} input loads: {len(flat)} flat, {len(gaps)} compared")
        return
    gap, port = max(gaps)
    print(f"FIGURE view_{tag}_input_load_gap_ff {gap:.4f} at {port} ports {len(gaps)}")
    if gap > tolerance:
        misses.append(f"{tag} input load of {port}: flat {flat[port]:.4f} view {view[port]:.4f} fF")


def compare_insertion(tag, flat_both, view_both, tolerance, misses):
    """Insertion delay without derates on both sides, as the view carries it."""
    (flat, flat_derated), (view, _) = flat_both, view_both
    for edge in ("rise", "fall"):
        if any(("clk", edge) not in figures for figures in (flat, flat_derated, view)):
            misses.append(f"{tag} insertion delay of the {edge} edge is not reported")
            continue
        (flat_early, flat_late), (view_early, view_late) = flat[("clk", edge)], view[("clk", edge)]
        derated_early, derated_late = flat_derated[("clk", edge)]
        print(f"FIGURE view_{tag}_insertion_{edge}_ps flat {flat_early:.1f} {flat_late:.1f} "
              f"view {view_early:.1f} {view_late:.1f} flat_derated {derated_early:.1f} {derated_late:.1f}")
        for label, flat_value, view_value in (("early", flat_early, view_early), ("late", flat_late, view_late)):
            if abs(view_value - flat_value) > tolerance:
                misses.append(f"{tag} insertion delay, {edge} {label}: flat {flat_value:.1f} view {view_value:.1f} ps")


def check_lef(path, misses):
    """The layout tool's reading of the abstract, from its log."""
    if not os.path.exists(path):
        misses.append(f"no log of the abstract's reading at {path}")
        return
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.startswith("LEF ")]
    if "LEF DONE" not in lines:
        misses.append(f"the abstract's reading did not finish, see {path}")
    for line in lines:
        if line.startswith("LEF miss:"):
            misses.append("abstract: " + line[len("LEF miss: "):])
        elif line != "LEF DONE":
            print("FIGURE view_lef_" + line[len("LEF "):])


def main():
    parser = argparse.ArgumentParser(description="The top's views against the routed top, at each corner.")
    parser.add_argument("--views", required=True, help="folder of goby_olu_CORNER.lib")
    parser.add_argument("--lef-log", required=True, help="log of the layout tool reading goby_olu.lef")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--bank-views", required=True, help="folder of olu_bank_CORNER.lib")
    parser.add_argument("--corners", nargs="*", default=["slow", "typical", "fast"], choices=sorted(CORNER_TAGS))
    parser.add_argument("--optimism-ps", type=float, default=10.0,
                        help="how much more slack than the flat top a view may show")
    parser.add_argument("--pessimism-ps", type=float, default=25.0,
                        help="how much less slack than the flat top a view may show")
    parser.add_argument("--insertion-ps", type=float, default=20.0)
    parser.add_argument("--load-tolerance-ff", type=float, default=0.05)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    misses = []
    needed = [args.netlist, args.spef] + [os.path.join(args.views, f"goby_olu_{corner}.lib") for corner in args.corners] \
        + [os.path.join(args.bank_views, f"olu_bank_{corner}.lib") for corner in args.corners]
    for path in needed:
        if not os.path.exists(path):
            misses.append(f"{path} does not exist")
    check_lef(args.lef_log, misses)
    if any("does not exist" in text for text in misses):
        for text in misses:
            print(f"miss: {text}")
        print("FAIL")
        return 1

    os.makedirs(args.work, exist_ok=True)
    wrapper_path = os.path.join(args.work, "goby_olu_macro.v")
    wrapper(args.netlist, wrapper_path)
    runs = [(side, corner, "func") for corner in args.corners for side in ("flat", "macro")]
    runs += [("flat", corner, mode) for corner in args.corners for mode in ("shift", "capture")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {run: pool.submit(run_sta, args, *run, wrapper_path) for run in runs}
        results = {run: future.result() for run, future in futures.items()}

    print(f"FIGURE view_bounds_ps optimism {args.optimism_ps:g} pessimism {args.pessimism_ps:g} "
          f"insertion {args.insertion_ps:g}")
    for corner in args.corners:
        tag = CORNER_TAGS[corner]
        parsed = {}
        for run in [run for run in runs if run[1] == corner]:
            code, output, log = results[run]
            if code != 0 or "VIEW CHECK DONE" not in output:
                misses.append(f"{tag} {run[0]} {run[2]}: sta stopped with code {code}, see {log}")
                continue
            parsed[run[0], run[2]] = parse(output)
        if ("flat", "func") not in parsed or ("macro", "func") not in parsed:
            continue
        (flat_slack, flat_loads, flat_insertion, _, unread, far) = parsed["flat", "func"]
        (view_slack, view_loads, view_insertion, missing, _, _) = parsed["macro", "func"]
        for port in missing:
            misses.append(f"{tag}: the view has no pin {port}")
        if not flat_slack["0"] or not view_slack["0"]:
            misses.append(f"{tag}: no port slack in the logs")
            continue
        compare_ports(tag, flat_slack, view_slack, unread, far, (args.optimism_ps, args.pessimism_ps), misses)
        compare_loads(tag, flat_loads, view_loads, args.load_tolerance_ff, misses)
        compare_insertion(tag, flat_insertion, view_insertion, args.insertion_ps, misses)

        # The views hold the functional mode alone. The scan clocks' own insertion, with
        # the derates, is printed for the chip's scan timing and is not judged.
        for mode in ("shift", "capture"):
            if ("flat", mode) not in parsed:
                continue
            for (clock, edge), (early, late) in sorted(parsed["flat", mode][2][1].items()):
                if edge == "rise":
                    print(f"FIGURE view_{tag}_{mode}_insertion_{clock}_ps {early:.1f} {late:.1f}")

    for text in misses:
        print(f"miss: {text}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

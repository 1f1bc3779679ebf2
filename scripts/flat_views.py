import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_sta.tcl")
CORNERS = ("slow", "fast")
SIGNOFF_SPEF = {"slow": "SS.spef", "fast": "FF.spef"}
UNKNOWN_NAME = re.compile(r"^Warning \d+: (\S+\.spef) line \d+, (.* not found)\.?$", re.M)


def add_arguments(parser):
    parser.add_argument("--top", default="goby_olu")
    parser.add_argument("--top-netlist", default="build/goby_olu/final/goby_olu.v")
    parser.add_argument("--top-def", default="build/goby_olu/final/goby_olu.def",
                        help="the layout of the top netlist, which its sign-off run must have read")
    parser.add_argument("--top-signoff", default="build/signoff/goby_olu",
                        help="the top's sign-off run folder, whose parasitics/SS.spef and FF.spef are timed")
    parser.add_argument("--block-netlist", default="build/olu_bank/final/olu_bank.v")
    parser.add_argument("--block-def", default="build/olu_bank/final/olu_bank.def")
    parser.add_argument("--block-signoff", default="build/signoff/olu_bank")
    parser.add_argument("--flow-top-spef", help="the layout flow's SPEF of the top, timed beside sign-off's")
    parser.add_argument("--flow-block-spef", help="the layout flow's SPEF of the partition")
    parser.add_argument("--instances", nargs="*", default=[f"u_bank{index}" for index in range(8)])
    parser.add_argument("--sdc-dir", default="constraints/goby_olu")
    parser.add_argument("--corners", nargs="*", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF; the figures are then estimates and the check fails")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)


def levels(args):
    """(netlist, layout, sign-off run, flow SPEF) of each level that is read."""
    result = [(args.top_netlist, args.top_def, args.top_signoff, args.flow_top_spef)]
    if args.instances:
        result.append((args.block_netlist, args.block_def, args.block_signoff, args.flow_block_spef))
    return result


def extractions(args):
    """Sign-off's extraction always, and the flow's SPEF when it is given for every level read."""
    if args.no_parasitics:
        return ["signoff"]
    flow = [spef for _, _, _, spef in levels(args)]
    return ["signoff", "flow"] if all(flow) else ["signoff"]


def parasitics(args, corner, extraction):
    """The top's and the partition's SPEF for one corner and extraction."""
    if args.no_parasitics:
        return "", ""
    if extraction == "flow":
        spef = [flow or "" for _, _, _, flow in levels(args)]
    else:
        spef = [os.path.join(run, "parasitics", SIGNOFF_SPEF[corner]) for _, _, run, _ in levels(args)]
    return spef[0], spef[1] if args.instances else ""


def missing_views(args):
    needed = [netlist for netlist, _, _, _ in levels(args)]
    if not args.no_parasitics:
        for _, layout, run, _ in levels(args):
            needed += [layout, os.path.join(run, "report.json")]
        for extraction in extractions(args):
            for corner in args.corners:
                needed += [path for path in parasitics(args, corner, extraction) if path]
    return [path for path in dict.fromkeys(needed) if not os.path.exists(path)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_faults(args):
    """A sign-off run must have read the layout whose netlist is timed. Its report lists the digest of each input."""
    faults = []
    for _, layout, run, _ in levels(args):
        report = os.path.join(run, "report.json")
        try:
            with open(report) as handle:
                inputs = json.load(handle)["inputs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            faults.append(f"{report} gives no digests of its inputs ({error})")
            continue
        digest = sha256(layout)
        name = os.path.basename(layout)
        if not any(os.path.basename(key) == name and value == digest for key, value in inputs.items()):
            faults.append(f"{run} was not run on {layout}: no input {name} with its digest {digest[:16]}")
    return faults


def report_missing(args):
    """Print a miss for each view that is not there or not of this layout. True when any is."""
    misses = [f"{path} does not exist" for path in missing_views(args)]
    if not misses and not args.no_parasitics:
        misses = layout_faults(args)
    for text in misses:
        print(f"miss: {text}")
    if misses:
        print("FAIL")
    return bool(misses)


def parasitic_misses(name, output):
    """Figures and misses of the SPEF reading of one session's log."""
    figures = []
    misses = []
    unknown = UNKNOWN_NAME.findall(output)
    if unknown:
        path, example = unknown[0]
        misses.append(f"{name}: {len(unknown)} SPEF names are not in the netlist, such as {example} in {path}")
    for label, pattern in (("unannotated_drivers", r"^Found (\d+) unannotated drivers"),
                           ("partial_drivers", r"^Found (\d+) partially unannotated drivers")):
        match = re.search(pattern, output, re.M)
        if match:
            figures.append((f"{name}_{label}", int(match.group(1))))
        else:
            misses.append(f"{name}: no count of {label.replace('_', ' ')}")
    return figures, misses


def run_one(args, corner, mode, task, extraction="signoff"):
    """One sta session of one corner, mode and extraction. Returns the exit code, the log and its path."""
    sdc = os.path.join(args.sdc_dir, f"{mode}.sdc")
    top_spef, block_spef = parasitics(args, corner, extraction)
    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_TASK": task,
        "FLAT_EXTRACTION": extraction,
        "FLAT_TOP": args.top,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_BLOCK_NETLIST": args.block_netlist if args.instances else "",
        "FLAT_BLOCK_SPEF": block_spef,
        "FLAT_BLOCK_INSTANCES": "" if args.no_parasitics else " ".join(args.instances),
        "FLAT_SDC": sdc,
    })
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    suffix = "" if extraction == "signoff" else f"_{extraction}"
    log_path = os.path.join(args.work, f"{task}_{mode}_{corner}{suffix}.log")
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


def run_all(args, runs, task):
    """Every (mode, corner, extraction) of runs, at most args.jobs sessions at a time."""
    os.makedirs(args.work, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_one, args, corner, mode, task, extraction): (mode, corner, extraction)
                   for mode, corner, extraction in runs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


def session_name(mode, corner, extraction):
    return f"{mode}_{corner}" if extraction == "signoff" else f"{mode}_{corner}_{extraction}"


def completed(results, runs, misses):
    """The runs that finished, as (name, mode, corner, extraction, output, log). A run that stopped is a miss."""
    for mode, corner, extraction in runs:
        code, output, log = results[(mode, corner, extraction)]
        name = session_name(mode, corner, extraction)
        if code != 0:
            misses.append(f"{name}: sta stopped with code {code}, see {log}")
            continue
        yield name, mode, corner, extraction, output, log


def parser(description):
    result = argparse.ArgumentParser(description=description)
    add_arguments(result)
    return result

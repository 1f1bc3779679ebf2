import argparse
import concurrent.futures
import os
import subprocess

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_sta.tcl")
CORNERS = ("slow", "fast")


def add_arguments(parser):
    parser.add_argument("--top", default="goby_olu")
    parser.add_argument("--top-netlist", default="build/goby_olu/final/goby_olu.v")
    parser.add_argument("--top-spef", default="build/goby_olu/final/goby_olu.spef")
    parser.add_argument("--block-netlist", default="build/olu_bank/final/olu_bank.v")
    parser.add_argument("--block-spef", default="build/olu_bank/final/olu_bank.spef")
    parser.add_argument("--instances", nargs="*", default=[f"u_bank{index}" for index in range(8)])
    parser.add_argument("--sdc-dir", default="constraints/goby_olu")
    parser.add_argument("--corners", nargs="*", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF; the figures are then estimates and the check fails")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)


def missing_views(args):
    needed = [args.top_netlist]
    if args.instances:
        needed.append(args.block_netlist)
    if not args.no_parasitics:
        needed.append(args.top_spef)
        if args.instances:
            needed.append(args.block_spef)
    return [path for path in needed if not os.path.exists(path)]


def report_missing(args):
    """Print a miss for each view that is not there. True when any is missing."""
    missing = missing_views(args)
    for path in missing:
        print(f"miss: {path} does not exist")
    if missing:
        print("FAIL")
    return bool(missing)


def run_one(args, corner, mode, task):
    """One sta session of one corner and one mode. Returns the exit code and the log."""
    sdc = os.path.join(args.sdc_dir, f"{mode}.sdc")
    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_TASK": task,
        "FLAT_TOP": args.top,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": "" if args.no_parasitics else args.top_spef,
        "FLAT_BLOCK_NETLIST": args.block_netlist if args.instances else "",
        "FLAT_BLOCK_SPEF": "" if args.no_parasitics else args.block_spef,
        "FLAT_BLOCK_INSTANCES": "" if args.no_parasitics else " ".join(args.instances),
        "FLAT_SDC": sdc,
    })
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log_path = os.path.join(args.work, f"{task}_{mode}_{corner}.log")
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
    os.makedirs(args.work, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_one, args, corner, mode, task): (mode, corner) for mode, corner in runs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


def completed(results, runs, misses):
    """The runs that finished, as (name, mode, output, log). A run that stopped is a miss."""
    for mode, corner in runs:
        code, output, log = results[(mode, corner)]
        name = f"{mode}_{corner}"
        if code != 0:
            misses.append(f"{name}: sta stopped with code {code}, see {log}")
            continue
        yield name, mode, output, log


def parser(description):
    result = argparse.ArgumentParser(description=description)
    add_arguments(result)
    return result

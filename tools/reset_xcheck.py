#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in poppy.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default=".", help="folder that the design's file paths start from")
    parser.add_argument("--bench", default="checks/reset_xcheck_tb.sv")
    parser.add_argument("--models", nargs="*", default=["rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_128x64.sv"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--id", help="ID value that the first read must return, in hex, where it is not the bench's own")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            files = [os.path.join(args.rtl, path) for path in json.load(handle)["files"]]
    except (OSError, ValueError, KeyError) as error:
        print(f"miss: cannot read {args.design}: {error}")
        print("FAIL")
        return 1
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    kit_files = [os.path.join(kit, name) for name in KIT_MODELS]
    missing = [path for path in files + kit_files + args.models + [args.bench] if not os.path.exists(path)]
    if missing:
        print(f"miss: {missing[0]} does not exist")
        print("FAIL")
        return 1

    os.makedirs(args.work, exist_ok=True)
    bench = args.bench
    if args.id:
        text = open(bench).read()
        expected, count = re.subn(r"(localparam logic \[31:0\] ID_VALUE = 32'h)[0-9A-Fa-f_]+;",
                                  lambda match: match.group(1) + args.id + ";", text)
        if count != 1:
            print(f"miss: {bench} holds no single ID_VALUE to replace")
            print("FAIL")
            return 1
        bench = os.path.join(args.work, os.path.basename(args.bench))
        with open(bench, "w") as handle:
            handle.write(expected)
    file_list = os.path.abspath(os.path.join(args.work, "reset_xcheck.f"))
    with open(file_list, "w") as handle:
        for path in files + args.models + [bench]:
            handle.write(os.path.abspath(path) + "\n")
        for path in kit_files:
            handle.write(f"-v {path}\n")

    command = ["poppy", "sim", "-f", file_list, "--top", "reset_xcheck_tb", "--seed", str(args.seed), "-nospecify"]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, cwd=args.work)
    except subprocess.TimeoutExpired:
        print(f"miss: the simulation ran past {args.timeout} s")
        print("FAIL")
        return 1
    elapsed = time.time() - started
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "reset_xcheck.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + output)

    lines = [line.strip() for line in output.splitlines()]
    for line in lines:
        if line.startswith("FIGURE ") or line.startswith("MISS"):
            print(line)
    print(f"FIGURE reset_sim_s {elapsed:.1f}")
    verdict = [line for line in lines if line in ("PASS", "FAIL")]
    if result.returncode != 0 or verdict != ["PASS"]:
        if not verdict:
            tail = [line for line in lines if re.search(r"error|Error", line)][:5]
            for line in tail:
                print(f"miss: {line}")
            print("miss: the simulation gave no verdict")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

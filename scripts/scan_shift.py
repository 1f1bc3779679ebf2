#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

import netlist_graph as graph
from scan_chains import read_chain_table

PERIOD_PS = 10000
STAGGER_PS = 1250
SCAN_EN_SETTLE_PS = 250      # after the fall of scan_clk3
GROUPS = 4
VTS = ("RVT", "SLVT", "LVT")


def fail(text):
    print(f"miss: {text}")
    print("FAIL")
    return 1


# CELL MODELS
def build_cell_models(folder):
    """Verilog models of the kit's cells, made from the typical Liberty at run time."""
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    sources = []
    for vt in VTS:
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib.gz")))
            if not found:
                raise FileNotFoundError(f"no typical {group} {vt} Liberty in {library}")
            sources.append(found[0])
        found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib")))
        if not found:
            raise FileNotFoundError(f"no typical SEQ {vt} Liberty in {library}")
        sources.append(found[0])

    os.makedirs(folder, exist_ok=True)
    unpacked = []
    gates = []
    for source in sources:
        target = os.path.join(folder, os.path.basename(source).replace(".gz", ""))
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rt") as handle:
            text = handle.read()
        with open(target, "w") as handle:
            handle.write(text)
        unpacked.append(target)
        gates += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text)

    models = os.path.join(folder, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in unpacked)
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(folder, "cells.ys"), "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "cells.ys")],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(models):
        raise RuntimeError(f"cell models not written: {result.stderr.strip()[-400:]}")

    # Liberty gives the clock gates as a state table, which read_liberty leaves out.
    gate_models = os.path.join(folder, "clock_gates.sv")
    with open(gate_models, "w") as handle:
        for name in sorted(set(gates)):
            handle.write(f"module {name} (input logic ENA, input logic SE, input logic CLK, output logic GCLK);\n"
                         "  logic enable_latch;\n"
                         "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\n"
                         "endmodule\n\n")
    return [models, gate_models]


# NETLIST COPIES
def rename_clashes(source, target):
    """Copy a netlist, renaming instances that share a name with a net, which Verilator refuses."""
    modules = graph.read_verilog([source])
    nets = set()
    for module in modules.values():
        for _, pins in module.instances.values():
            nets.update(bit.split("[")[0] for bit in pins.values())
        nets.update(module.wire_ranges)
        nets.update(bit.split("[")[0] for bit in module.ports)
    declaration = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")
    renamed = 0
    with open(source) as handle, open(target, "w") as output:
        for line in handle:
            match = declaration.match(line)
            if match and match.group(1).split()[0] not in ("module", "input", "output", "wire", "assign"):
                name = match.group(2)
                bare = name[1:-1] if name.startswith("\\") else name
                if bare in nets:
                    fresh = f"\\{bare}_cell " if name.startswith("\\") else f"{bare}_cell"
                    line = match.group(1) + fresh + match.group(3) + line[match.end():]
                    renamed += 1
            output.write(line)
    return renamed


# TESTBENCH
def write_testbench(path, top, ports, chains, width, cycles, unload):
    group_clock = {name: int(name[-1]) for name in ports if re.fullmatch(r"scan_clk[0-3]", name)}
    single_clock = not group_clock
    connections = []
    for name in sorted(ports):
        kind = ports[name]
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif name == "scan_en":
            connections.append(".scan_en(scan_en)")
        elif name == "scan_mode":
            connections.append(".scan_mode(1'b1)")
        elif name in group_clock:
            connections.append(f".{name}(scan_clk[{group_clock[name]}])")
        elif name == "clk" and single_clock:
            connections.append(".clk(scan_clk[0])")
        elif kind == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")

    lengths = ", ".join(str(chains[index]["length"]) for index in range(width))
    inverted = ", ".join(str(chains[index]["inverted"]) for index in range(width))
    change = (GROUPS - 1) * STAGGER_PS + PERIOD_PS // 2 + SCAN_EN_SETTLE_PS
    port_list = ",\n    ".join(connections)
    text = f"""`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CHAINS = {width};
  localparam int SHIFT = {cycles};
  localparam int UNLOAD = {unload};
  localparam int TOTAL = SHIFT + 1 + UNLOAD;

  logic [{GROUPS - 1}:0] scan_clk = '0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS] = '{{{lengths}}};
  bit inverted [CHAINS] = '{{{inverted}}};
  logic [CHAINS-1:0] driven [TOTAL + 1];
  int compared = 0;
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int captured_changes = 0;

  {top} dut (
    {port_list}
  );

  // CLOCKS
  // While shifting, group k rises {STAGGER_PS} ps after group k-1. The capture
  // pulse reaches every group at once.
  task automatic pulse(input bit together);
    for (int k = 0; k < {GROUPS}; k++) begin
      if (!together && k > 0) #({STAGGER_PS});
      scan_clk[k] = 1'b1;
    end
    #({PERIOD_PS // 2} - (together ? 0 : {(GROUPS - 1) * STAGGER_PS}));
    for (int k = 0; k < {GROUPS}; k++) begin
      if (!together && k > 0) #({STAGGER_PS});
      scan_clk[k] = 1'b0;
    end
    if (together) #({(GROUPS - 1) * STAGGER_PS});
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      first_miss[c] = -1;
    end

    // Shift, capture and unload. scan_in and scan_en change only
    // {SCAN_EN_SETTLE_PS} ps after the fall of scan_clk3, while every scan clock is low.
    #({change});
    for (int n = 0; n <= TOTAL; n++) begin
      if (n > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (n >= length[c]) begin
            automatic logic expected = driven[n - length[c]][c] ^ inverted[c];
            if (n > SHIFT && n <= SHIFT + length[c]) begin
              if (scan_out[c] !== expected) captured_changes++;
            end else begin
              compared++;
              if (scan_out[c] !== expected) begin
                mismatches[c]++;
                if (first_miss[c] < 0) first_miss[c] = n;
              end
            end
          end
        end
      end
      if (n == TOTAL) break;
      for (int c = 0; c < CHAINS; c++) begin
        driven[n][c] = 1'($urandom);
      end
      scan_in = driven[n];
      scan_en = (n != SHIFT);
      #({PERIOD_PS - change});
      pulse(n == SHIFT);
      #({SCAN_EN_SETTLE_PS});
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] > 0)
        $display("MISMATCH chain %0d: %0d bits, first at cycle %0d", c, mismatches[c], first_miss[c]);
    end
    $display("RESULT compared %0d captured_changes %0d", compared, captured_changes);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Shift simulation through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the same netlists")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--subset", help="check only chains FIRST-LAST; the run then fails for the rest")
    args = parser.parse_args()

    started = time.time()
    for path in args.netlists + args.models + [args.chains]:
        if not os.path.exists(path):
            return fail(f"{path} does not exist")
    try:
        chains = read_chain_table(args.chains)
        ports = {}
        modules = graph.read_verilog([args.netlists[0]])
        if args.top not in modules:
            return fail(f"{args.netlists[0]} holds no module {args.top}")
        module = modules[args.top]
        for bit, kind in module.ports.items():
            ports[bit.split("[")[0]] = kind
        ranges = module.port_ranges
    except (OSError, ValueError, KeyError, graph.ParseError) as error:
        return fail(f"cannot read the inputs: {error}")

    width = 0
    if "scan_in" in ranges:
        msb, lsb = ranges["scan_in"]
        width = abs(msb - lsb) + 1
    if width == 0 or "scan_out" not in ranges:
        return fail(f"{args.top} has no scan_in and scan_out buses")
    selected = list(range(width))
    if args.subset:
        first, last = (int(value) for value in args.subset.split("-"))
        selected = [index for index in selected if first <= index <= last]
    broken = [index for index in selected
              if index not in chains or chains[index]["length"] == 0 or chains[index]["scan_out"] != index]
    if broken:
        return fail(f"{len(broken)} chains have no traced path in {args.chains}, such as chain {broken[0]}")
    longest = max(chains[index]["length"] for index in selected)
    cycles = 2 * longest + 4
    unload = longest + 8

    # BUILD
    os.makedirs(args.work, exist_ok=True)
    try:
        cell_models = build_cell_models(os.path.join(args.work, "cells"))
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        return fail(f"cell models: {error}")
    copies = []
    for number, netlist in enumerate(args.netlists):
        copy = os.path.join(args.work, f"netlist{number}_{os.path.basename(netlist)}")
        rename_clashes(netlist, copy)
        copies.append(copy)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    # A chain left out gets a length past the end of the run, so it is never compared.
    expected = {index: {"length": chains[index]["length"] if index in selected else 1 << 20,
                        "inverted": chains[index]["inverted"] if index in chains else 0}
                for index in range(width)}
    write_testbench(bench, args.top, ports, expected, width, cycles, unload)
    objects = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "-Mdir", objects, "-o", "scan_shift", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
               bench] + cell_models + args.models + copies
    with open(os.path.join(args.work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return fail(f"the build ran past {args.timeout} s")
    built = time.time()
    if result.returncode != 0:
        return fail(f"the build failed, see {os.path.join(args.work, 'build.log')}")

    # RUN
    try:
        result = subprocess.run([os.path.join(objects, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the simulation ran past {args.timeout} s")
    finished = time.time()
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    summary = re.search(r"RESULT compared (\d+) captured_changes (\d+)", result.stdout)
    if result.returncode != 0 or not summary:
        return fail(f"the simulation stopped without its result, see {os.path.join(args.work, 'run.log')}")
    compared = int(summary.group(1))
    changes = int(summary.group(2))
    bad = re.findall(r"MISMATCH chain (\d+): (\d+) bits, first at cycle (\d+)", result.stdout)

    print(f"FIGURE shift_chains_checked {len(selected)}")
    print(f"FIGURE shift_chains_unchecked {width - len(selected)}")
    print(f"FIGURE shift_chains_failed {len(bad)}")
    print(f"FIGURE shift_longest_chain {longest}")
    print(f"FIGURE shift_cycles {cycles + 1 + unload}")
    print(f"FIGURE shift_bits_compared {compared}")
    print(f"FIGURE shift_capture_changed_bits {changes}")
    print(f"FIGURE shift_build_s {built - started:.1f}")
    print(f"FIGURE shift_run_s {finished - built:.1f}")
    misses = [f"chain {chain}: {count} scan_out bits wrong, first at shift cycle {first}" for chain, count, first in bad]
    if len(selected) < width:
        misses.append(f"{width - len(selected)} chains left out of this run")
    if compared == 0:
        misses.append("no scan_out bit was compared")
    if changes == 0:
        misses.append("the capture pulse changed no flop, so scan_en did not reach the flops as 0")
    for text in misses[:20]:
        print(f"miss: {text}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

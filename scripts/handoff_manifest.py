#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import zlib

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
WORKLOADS = (("peak", ""), ("shift", ".shift"))
RAILS = ("VDD", "VSS")
# Stage names and content stamps of each level's make targets, below its build folder.
STAGES = {
    "olu_bank": {"final": ("bank-final", "final.sha"), "views": ("bank-views", "views.sha")},
    "goby_olu": {"final": ("top-final", "stamps/final"), "views": ("top-views", "stamps/views")},
}


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(build, level, stage):
    target, name = STAGES[level][stage]
    path = os.path.join(build, name)
    if not os.path.exists(path):
        raise Missing(f"{path}: no stamp of make {target}")
    with open(path) as handle:
        return f"make {target}, stamp {handle.read().split()[0][:16]}"


def report(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        raise Missing(f"{path} does not exist")
    with open(path) as handle:
        return json.load(handle)


def same_layout(run, data, collected):
    """The sign-off run must have read the layout files that are handed off."""
    matched = 0
    for source, digest in collected.items():
        key = os.path.relpath(source)
        if key in data["inputs"]:
            if data["inputs"][key] != digest:
                raise Missing(f"{run} was run on another {key} than the one handed off")
            matched += 1
    if matched == 0:
        raise Missing(f"{run} lists none of the handed-off layout files among its inputs")


# IR RESULTS
def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise Missing(f"{path} holds no voltages")
    return points


def log_figure(text, label, path):
    match = re.search(rf"^{label}\s*:\s*([-\d.e+]+)", text, re.M)
    if not match:
        raise Missing(f"{path}: no '{label}' line")
    return float(match.group(1))


def colour(fraction):
    """Dark blue for no drop through green and yellow to red at the worst drop."""
    stops = ((0.0, (20, 30, 120)), (0.35, (30, 160, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30)))
    for (low, left), (high, right) in zip(stops, stops[1:]):
        if fraction <= high:
            along = (fraction - low) / (high - low)
            return tuple(round(a + along * (b - a)) for a, b in zip(left, right))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(points, supply, rail, path):
    """Worst drop of the cells in each square micron, north up, enlarged to about 400 pixels."""
    width = int(max(x for x, _, _ in points)) + 1
    height = int(max(y for _, y, _ in points)) + 1
    drops = [None] * (width * height)
    for x, y, voltage in points:
        drop = supply - voltage if rail == "VDD" else voltage
        at = (height - 1 - int(y)) * width + int(x)
        if drops[at] is None or drop > drops[at]:
            drops[at] = drop
    worst = max(drop for drop in drops if drop is not None)
    scale = max(1, 400 // max(width, height))
    pixels = []
    for row in range(height * scale):
        for column in range(width * scale):
            drop = drops[(row // scale) * width + column // scale]
            pixels.append((0, 0, 0) if drop is None else colour(max(drop, 0.0) / worst if worst > 0 else 0.0))
    write_png(path, width * scale, height * scale, pixels)
    return worst


def ir_results(run, data, out):
    """drop.tsv and a map per rail, from the run's voltages, checked against its log and verdict."""
    ir = os.path.join(run, "ir")
    items = {item["name"]: item for item in data["checks"].get("ir", {}).get("items", [])}
    made = []
    rows = [("rail", "worst_drop_mv", "signoff_item", "status")]
    os.makedirs(out, exist_ok=True)
    for rail in RAILS:
        log_path = os.path.join(ir, f"{rail}.log")
        csv_path = os.path.join(ir, f"{rail}.voltage.csv")
        for path in (log_path, csv_path):
            if not os.path.exists(path):
                raise Missing(f"{path} does not exist")
        with open(log_path) as handle:
            log = handle.read()
        supply = log_figure(log, "Supply voltage", log_path)
        logged = log_figure(log, "Worstcase IR drop", log_path)
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{run}/report.json has no ir item drop/{rail}")
        picture = os.path.join(out, f"{rail}.png")
        worst = drop_map(read_voltages(csv_path), supply, rail, picture)
        # The log rounds to three digits.
        if abs(worst - logged) > 0.01 * logged + 1e-6:
            raise Missing(f"{csv_path}: worst drop {worst * 1e3:.3f} mV, its log {logged * 1e3:.3f} mV")
        rows.append((rail, f"{worst * 1e3:.3f}", item["text"], item["status"]))
        made.append((picture, f"drawn from {os.path.relpath(csv_path)}"))
    table = os.path.join(out, "drop.tsv")
    with open(table, "w") as handle:
        handle.write("".join("\t".join(row) + "\n" for row in rows))
    made.append((table, f"from {os.path.relpath(ir)} and its report.json"))
    return made


# COLLECTION
def copy(source, destination):
    if not os.path.exists(source):
        raise Missing(f"{source} does not exist")
    os.makedirs(os.path.dirname(destination), exist_ok=True)
    shutil.copyfile(source, destination)
    return destination


def collect_level(level, build, signoff, out, run_name=None, constraints=None):
    """The level's files as (handed-off path, made by), and the runs' verdicts."""
    run_name = run_name or level
    constraints = constraints or [f"constraints/{level}", "constraints/common"]
    files = []
    final = stamp(build, level, "final")
    views = stamp(build, level, "views")

    layout = {}
    for suffix in ("gds", "def", "v"):
        source = os.path.join(build, "final", f"{level}.{suffix}")
        files.append((copy(source, os.path.join(out, f"{level}.{suffix}")), final))
        layout[source] = sha256(source)

    files.append((copy(os.path.join(build, "views", f"{level}.lef"), os.path.join(out, f"{level}.lef")), views))
    for corner, _ in CORNERS:
        name = f"{level}_{corner}.lib"
        files.append((copy(os.path.join(build, "views", name), os.path.join(out, name)), views))

    for name in ("chains.tsv", "stagger_groups.tsv"):
        files.append((copy(os.path.join(build, name), os.path.join(out, name)), "make checks-chains"))
    for name in ("spares.tsv", "spare_islands.tsv"):
        files.append((copy(os.path.join(build, name), os.path.join(out, name)), "make checks-spares"))

    for folder in constraints:
        for name in sorted(os.listdir(folder)):
            if name.endswith(".sdc"):
                source = os.path.join(folder, name)
                files.append((copy(source, os.path.join(out, "sdc", source)), f"repository, {source}"))

    verdicts = []
    for workload, suffix in WORKLOADS:
        run = os.path.join(signoff, run_name + suffix)
        data = report(run)
        same_layout(run, data, layout)
        verdict = data["verdict"]
        if data.get("not_run"):
            verdict += f" (only {', '.join(sorted(data['checks']))})"
        verdicts.append(f"{os.path.relpath(run)} {verdict}")
        by = f"signoff run {os.path.relpath(run)}, {verdict}"
        if workload == "peak":
            for _, tag in CORNERS:
                source = os.path.join(run, "parasitics", f"{tag}.spef")
                files.append((copy(source, os.path.join(out, f"{level}_{tag}.spef")), by))
        for path, how in ir_results(run, data, os.path.join(out, f"ir_{workload}")):
            files.append((path, f"{by}; {how}"))
    return files, verdicts


def tree_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                             check=True).stdout.splitlines()
    return head, changed


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off of both levels and write its manifest.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bank-build", required=True, help="the partition's build folder")
    parser.add_argument("--top-build", required=True, help="the top's build folder")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, LEVEL and LEVEL.shift")
    parser.add_argument("--bank-run", default="olu_bank", help="name of the partition's sign-off runs")
    parser.add_argument("--top-run", default="goby_olu", help="name of the top's sign-off runs")
    parser.add_argument("--grade", default="900 MHz", help="the speed grade that the files carry")
    parser.add_argument("--constraints", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a folder of SDC files handed off with a level, in place of the released ones")
    parser.add_argument("--revision", action="append", default=[], metavar="LEVEL=TEXT",
                        help="the design revision that a level's files carry")
    args = parser.parse_args()
    revisions = dict(item.split("=", 1) for item in args.revision)
    for level in revisions:
        if level not in STAGES:
            parser.error(f"--revision names no level: {level}")
    folders = {}
    for item in args.constraints:
        level, _, folder = item.partition("=")
        if level not in STAGES or not os.path.isdir(folder):
            parser.error(f"--constraints: no level or folder in {item}")
        folders.setdefault(level, []).append(folder)

    head, changed = tree_state()
    commit = head if not changed else f"{head}+modified"
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    rows, verdicts = [], []
    try:
        for level, build, run_name in (("olu_bank", args.bank_build, args.bank_run),
                                       ("goby_olu", args.top_build, args.top_run)):
            files, level_verdicts = collect_level(level, build, args.signoff, os.path.join(args.out, level), run_name,
                                                  folders.get(level))
            rows += [(path, by, revisions.get(level, "")) for path, by in files]
            verdicts += level_verdicts
    except Missing as error:
        print(f"handoff: {error}")
        print("FAIL")
        return 1

    manifest = os.path.join(args.out, "MANIFEST.tsv")
    with open(manifest, "w") as handle:
        handle.write(f"# commit {commit}\n")
        if changed:
            handle.write(f"# the tree differs from that commit in {len(changed)} paths: "
                         f"{' '.join(line[3:] for line in changed)}\n")
        handle.write(f"# collected {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC\n")
        for verdict in verdicts:
            handle.write(f"# sign-off {verdict}\n")
        handle.write("# The SDC files source /opt/signoff/sdc.tcl, which comes with the sign-off command.\n")
        handle.write("file\tbytes\tsha256\tmade_by\tcommit\tgrade\trevision\n")
        for path, by, revision in rows:
            handle.write(f"{os.path.relpath(path, args.out)}\t{os.path.getsize(path)}\t{sha256(path)}\t{by}\t{commit}"
                         f"\t{args.grade}\t{revision}\n")
    for verdict in verdicts:
        print(f"sign-off {verdict}")
    print(f"hand-off in {args.out}: {len(rows)} files, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

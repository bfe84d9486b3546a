#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys

LEVELS = ("tsu_port", "tsu")
COPIED = "copied from the flow's final stage"


def say(text):
    print(f"handoff_manifest: {text}", flush=True)


def fail(text):
    print(f"handoff_manifest: FAIL, {text}", flush=True)
    sys.exit(1)


def expected_files(level, source, views, chains):
    """Every file of a level's set: name, kind, corner or mode, generator, source."""
    odb = os.path.join(source, "final.odb")
    traced = f"{level}.v and {chains}"
    files = [
        (f"{level}.gds", "layout", "-", f"{COPIED} (GDS merge)", os.path.join(source, "final.gds")),
        (f"{level}.lef", "abstract", "-", "flow/common/write_views.tcl (write_abstract_lef)", os.path.join(views, f"{level}.lef")),
        (f"{level}.v", "netlist, logical", "-", "scripts/handoff_netlist.tcl (write_verilog)", odb),
        (f"{level}_physical.v", "netlist, with fill, taps, decap and supplies", "-",
         "scripts/handoff_netlist.tcl (write_verilog -include_pwr_gnd)", odb),
        (f"{level}.spef", "parasitics", "every corner (one extraction rule set)", f"{COPIED} (extract_parasitics)",
         os.path.join(source, "final.spef")),
        (f"{level}_pins.tsv", "pin list", "-", "scripts/handoff_pins.tcl", odb),
        (f"{level}_supply.tsv", "supply pins and straps", "-", "scripts/handoff_supply.tcl", odb),
        (f"{level}_scan.txt", "scan chains and protocol", "shift", "scripts/handoff_scan.py", traced),
        (f"{level}_scan_order.tsv", "scan flops in order", "shift", "scripts/handoff_scan.py", traced),
    ]
    for corner, tag in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        files.append((f"{level}_{corner}.lib", "timing model", tag,
                      "flow/common/write_views.tcl (write_timing_model, no driving cell)",
                      os.path.join(views, f"{level}_{corner}.lib")))
    for mode in ("func", "shift"):
        files.append((f"{level}_{mode}.sdc", "constraints", mode, "flow/common/write_sdc.tcl", odb))
    for corner, tag in (("slow", "SS"), ("fast", "FF")):
        files.append((f"{level}_clock_report_{corner}.log", "clock report", tag, "scripts/clock_report.tcl",
                      f"{odb} with final.spef"))
    return files


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="List every file of the hand-off set with its origin.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--port-source", required=True)
    parser.add_argument("--top-source", required=True)
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--port-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("handoff")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    tree = "dirty" if git("status", "--porcelain").strip() else "clean"
    say(f"run {arguments.run}, commit {commit} ({tree} tree)")

    # Hold each level's folder to its list
    sources = {
        "tsu_port": (arguments.port_source, os.path.join(arguments.port_source, "views"), arguments.port_chains),
        "tsu": (arguments.top_source, arguments.top_views, arguments.top_chains),
    }
    rows = []
    problems = []
    for level in LEVELS:
        folder = os.path.join(arguments.handoff, level)
        if not os.path.isdir(folder):
            fail(f"{folder} is missing")
        expected = expected_files(level, *[os.path.abspath(path) for path in sources[level]])
        names = {entry[0] for entry in expected}
        for name in sorted(set(os.listdir(folder)) - names):
            problems.append(f"{level}/{name} is not part of the set")
        for name, kind, corner, generator, source in expected:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                problems.append(f"{level}/{name} is missing")
                continue
            if os.path.getsize(path) == 0:
                problems.append(f"{level}/{name} is empty")
                continue
            rows.append([f"{level}/{name}", level, kind, corner, generator, source, arguments.run, commit, tree,
                         str(os.path.getsize(path)), digest(path)])
        say(f"{level}: {len(expected)} files checked")
    for problem in problems:
        say(f"FAIL, {problem}")
    if problems:
        fail(f"{len(problems)} problems in {arguments.handoff}")

    # Write the manifest
    manifest = os.path.join(arguments.handoff, "MANIFEST.tsv")
    with open(manifest, "w") as out:
        out.write("# Trakai-TSU hand-off set, written by scripts/handoff_manifest.py (make handoff)\n")
        out.write("# The platform has one extraction rule set, so each level's one SPEF serves every corner.\n")
        out.write("# The Liberty views were written without a driving cell on the inputs, one corner per session.\n")
        out.write("\t".join(["file", "level", "kind", "corner_or_mode", "generator", "source", "run", "commit", "tree",
                             "bytes", "sha256"]) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    say(f"{len(rows)} files in {manifest}")


if __name__ == "__main__":
    main()

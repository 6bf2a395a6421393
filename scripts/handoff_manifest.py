#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"ss": "SS", "ff": "FF", "tt": "TT"}

# First match wins. {mode} and {corner} come from the file name.
DESCRIPTIONS = [
    ("halong_tcu.gds", "GDS of the routed block, the SRAM macros as empty cells"),
    ("halong_tcu.lef", "abstract LEF, every layer that the block uses blocked over the die"),
    ("halong_tcu.v", "routed netlist"),
    ("halong_tcu.spef", "parasitics of the routed block, for every corner"),
    ("halong_tcu.odb", "routed database of the router (final.odb)"),
    ("halong_tcu.def", "DEF of the routed database"),
    ("halong_tcu_scan_chains.json", "scan chain description, each chain's scan clock, group and flops from scan_in"),
    ("halong_tcu_*_*.lib", "timing model, {mode} mode at {corner}, the derates inside"),
    ("halong_tcu_*.sdc", "constraints of the {mode} mode as the routed block was timed"),
    ("model_sdc/*/halong_tcu_*.sdc", "copy of the constraints without set_driving_cell, made for the {dir} model"),
    ("logs/views.log", "log of the session that wrote the LEF, SPEF and SDC"),
    ("logs/liberty_*.log", "log of the session that wrote the {mode} model at {corner}"),
    ("model_check/report.txt", "model check report, worst differences by interface and corner"),
    ("model_check/differences.tsv", "model check, every port check of every run"),
    ("model_check/model_top.v", "model check, top that wraps the model cell"),
    ("model_check/top_*.sdc", "model check, port constraints of the top for {mode} at {corner}"),
    ("model_check/top_*.sdc.all", "model check, constraints as the flat run wrote them for {mode} at {corner}"),
    ("model_check/flat_*.tsv", "model check, port timing of the flat netlist, {mode} at {corner}"),
    ("model_check/model_*.tsv", "model check, port timing of the model, {mode} at {corner}"),
    ("model_check/flat_*.log", "model check, log of the flat run, {mode} at {corner}"),
    ("model_check/model_*.log", "model check, log of the model run, {mode} at {corner}"),
    ("results/signoff_summary.txt", "sign-off verdict, checks, timing and IR drop items"),
    ("results/signoff_report.json", "sign-off report of the run that judged this layout"),
    ("results/timing/*_setup.rpt", "sign-off setup report, {mode} mode at {corner}"),
    ("results/timing/*_hold.rpt", "sign-off hold report, {mode} mode at {corner}"),
    ("results/ir/workload_*.log", "sign-off static IR drop of {rail}, walk workload"),
    ("results/ir/shift.txt", "static IR drop of both rails in shift mode"),
    ("results/ijtag.rpt", "IJTAG and memory BIST simulation of the routed netlist"),
    ("results/scan_shift.rpt", "scan shift simulation of the routed netlist"),
]


def describe(path):
    for pattern, text in DESCRIPTIONS:
        if fnmatch.fnmatchcase(path, pattern):
            name = os.path.basename(path)
            fields = {"dir": os.path.basename(os.path.dirname(path))}
            found = re.search(r"(func|shift)(?:_(ss|ff|tt|SS|FF|TT))?", name.replace("halong_tcu", ""))
            if not found:
                found = re.search(r"(func|shift)_(ss|ff)", fields["dir"])
            if found:
                fields["mode"] = found.group(1)
                fields["corner"] = CORNERS.get((found.group(2) or "").lower(), "")
            rail = re.search(r"workload_(\w+)\.log$", name)
            if rail:
                fields["rail"] = rail.group(1)
            try:
                return text.format(**fields)
            except KeyError as missing:
                sys.exit(f"handoff_manifest: {path} gives no {missing} for its description")
    return None


def sha256(path):
    value = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        sys.exit("handoff_manifest: the run has no name")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"modified ({len(changed)} paths)"

    rows = []
    unknown = []
    manifest = os.path.abspath(args.out)
    for folder, _, names in os.walk(args.dir):
        for name in names:
            path = os.path.join(folder, name)
            if os.path.abspath(path) == manifest:
                continue
            relative = os.path.relpath(path, args.dir)
            text = describe(relative)
            if text is None:
                unknown.append(relative)
                continue
            rows.append([relative, os.path.getsize(path), sha256(path), text, args.run, commit, tree])
    if unknown:
        sys.exit("handoff_manifest: no description for " + ", ".join(sorted(unknown)))
    if not rows:
        sys.exit(f"handoff_manifest: {args.dir} is empty")

    rows.sort()
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "contents", "run", "commit", "tree"])
        writer.writerows(rows)
    print(f"{args.out}: {len(rows)} files of run {args.run}, commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()

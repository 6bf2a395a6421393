#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys

MODES = ["func", "shift"]
NEEDED_CORNERS = ["SS", "FF"]
RAILS = ["VDD", "VSS"]


def digest(path, kind):
    value = hashlib.new(kind)
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def last_line(path):
    with open(path) as text:
        lines = [line.strip() for line in text if line.strip()]
    return lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--checks", required=True, help="build folder of the project checks")
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout-netlist", required=True, help="the netlist as the layout wrote it")
    parser.add_argument("--layout-from", required=True,
                        help="the layout's folder; an ECO's run also names its start layout among its inputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    copies = []

    def need(source, target):
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            problems.append(f"missing or empty: {source}")
        else:
            copies.append((source, target))

    # SIGN-OFF RUN
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"handoff_results: no sign-off report at {report_path}")
    with open(report_path) as text:
        report = json.load(text)
    if report.get("verdict") != "PASS":
        problems.append(f"{report_path}: verdict {report.get('verdict')}, not PASS")
    if report.get("not_run"):
        problems.append(f"{report_path}: checks not run: {', '.join(report['not_run'])}")

    inputs = report.get("inputs", {})
    for path, suffix in ((args.layout_def, ".def"), (args.gds, ".gds")):
        folder = os.path.normpath(args.layout_from) + os.sep
        judged = [name for name in inputs if name.endswith(suffix) and os.path.normpath(name).startswith(folder)]
        if len(judged) != 1:
            problems.append(f"{report_path}: {len(judged)} {suffix} inputs, expected one")
        elif inputs[judged[0]] != digest(path, "sha256"):
            problems.append(f"{report_path}: the run judged another {judged[0]} than {path}")
    need(report_path, "signoff_report.json")

    checks = report.get("checks", {})
    slack_items = checks.get("slack", {}).get("items", [])
    corners = {}
    for item in slack_items:
        found = re.match(r"^\w+/(\w+)/(\w+)$", item["name"])
        if found:
            corners.setdefault(found.group(1), set()).add(found.group(2))
    for mode in MODES:
        missing = [corner for corner in NEEDED_CORNERS if corner not in corners.get(mode, set())]
        if missing:
            problems.append(f"{report_path}: no slack items for {mode} mode at {', '.join(missing)}")
    for mode in sorted(corners):
        for corner in sorted(corners[mode]):
            for kind in ("setup", "hold"):
                need(os.path.join(args.signoff, "timing", mode, corner, f"{kind}.rpt"),
                     os.path.join("timing", f"{mode}_{corner}_{kind}.rpt"))

    ir_items = checks.get("ir", {}).get("items", [])
    for rail in RAILS:
        if not any(item["name"] == f"drop/{rail}" for item in ir_items):
            problems.append(f"{report_path}: no IR drop item for {rail}")
        need(os.path.join(args.signoff, "ir", f"{rail}.log"), os.path.join("ir", f"workload_{rail}.log"))

    # PROJECT CHECKS
    # Each report must pass and must be younger than the layout it judged.
    layout_time = os.path.getmtime(args.layout_netlist)
    netlist_sha1 = digest(args.netlist, "sha1")
    project = [
        (os.path.join(args.checks, "metrics", "ir_shift", "summary.txt"), os.path.join("ir", "shift.txt"),
         lambda path: last_line(path) == "result: PASS"),
        (os.path.join(args.checks, "ijtag", "ijtag.rpt"), "ijtag.rpt",
         lambda path: re.match(r"^PASS: \d+ checks met, 0 missed$", last_line(path))),
        (os.path.join(args.checks, "scan", "scan_shift.rpt"), "scan_shift.rpt",
         lambda path: last_line(path) == "PASS"),
    ]
    for source, target, passed in project:
        if not os.path.isfile(source):
            problems.append(f"missing: {source}")
            continue
        if not passed(source):
            problems.append(f"{source}: does not end in a pass")
        if os.path.getmtime(source) < layout_time:
            problems.append(f"{source}: older than {args.layout_netlist}")
        copies.append((source, target))
    scan_report = project[2][0]
    if os.path.isfile(scan_report):
        with open(scan_report) as text:
            named = re.search(r"\(sha1 ([0-9a-f]+)\)", text.read())
        if not named or not netlist_sha1.startswith(named.group(1)):
            problems.append(f"{scan_report}: names another netlist than {args.netlist}")

    if problems:
        for problem in problems:
            print(f"handoff_results: {problem}", file=sys.stderr)
        sys.exit(1)

    # COPIES AND SUMMARY
    for source, target in copies:
        path = os.path.join(args.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)

    lines = [f"Sign-off results of {report.get('name')}", ""]
    lines.append(f"run folder  {os.path.abspath(args.signoff)}")
    lines.append(f"sign-off    version {report.get('version')}, verdict {report.get('verdict')}")
    for name in sorted(name for name in inputs if name.endswith((".def", ".gds"))):
        lines.append(f"judged      {name} sha256 {inputs[name]}")
    lines.append("")
    lines.append(f"{'check':<12} {'status':<7} {'items':>5} {'seconds':>8}")
    for name, check in checks.items():
        lines.append(f"{name:<12} {check.get('status', ''):<7} {len(check.get('items', [])):>5} "
                     f"{check.get('seconds', 0):>8.1f}")
    for title, items in (("Timing by mode and corner", slack_items), ("Static IR drop, walk workload", ir_items)):
        lines.append("")
        lines.append(title)
        lines.append("")
        for item in items:
            lines.append(f"{item['name']:<26} {item['status']:<5} {item['text']}")
    lines.append("")
    lines.append("Static IR drop, shift")
    lines.append("")
    with open(project[0][0]) as text:
        lines.extend(line.rstrip() for line in text if re.match(r"^(net|VDD|VSS)\s", line))
    lines.append("")
    lines.append("Project checks")
    lines.append("")
    for source, target, _ in project:
        lines.append(f"{target:<16} {last_line(source):<32} from {os.path.abspath(source)}")
    with open(os.path.join(args.out, "signoff_summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(copies) + 1} results written to {args.out}")


if __name__ == "__main__":
    main()

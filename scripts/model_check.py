#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys

INTERFACES = [
    ("tbu", ["tbu_*"]),
    ("axi", ["axi_*"]),
    ("ahb", ["ahb_*", "irq"]),
    ("reset", ["core_rst_n", "fab_rst_n"]),
    ("tap", ["tap_*"]),
    ("scan", ["scan_*"]),
]

CHECKS = [
    ("input", "max", "input to register, setup"),
    ("input", "min", "input to register, hold"),
    ("output", "max", "register to output, setup"),
    ("output", "min", "register to output, hold"),
]


def interface(port):
    base = port.split("[")[0]
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return "other"


# TOP

def ports_of(netlist, cell):
    header = re.compile(r"^\s*module\s+" + re.escape(cell) + r"\b")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(.+?);")
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = bool(header.match(line))
                continue
            if re.match(r"^\s*(endmodule|wire|assign)\b", line) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
                break
            found = declaration.match(line)
            if found:
                for name in found.group(3).split(","):
                    ports.append((found.group(1), (found.group(2) or "").strip(), name.strip()))
    if not inside:
        sys.exit(f"model_check: module {cell} not found in {netlist}")
    if not ports:
        sys.exit(f"model_check: no port declarations found for {cell} in {netlist}")
    return ports


def write_top(args):
    ports = ports_of(args.netlist, args.cell)
    lines = [f"module {args.top} ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append(f"  {args.cell} {args.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(ports)} ports of {args.cell}")


# COMPARISON

def read_run(path):
    rows = {}
    with open(path) as text:
        reader = csv.DictReader(text, delimiter="\t")
        expected = {"port", "direction", "side", "slack", "arrival", "clock", "role", "other_end"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            sys.exit(f"model_check: {path} lacks the columns {sorted(expected)}")
        for row in reader:
            key = (row["port"], row["direction"], row["side"])
            if key in rows:
                sys.exit(f"model_check: {path} has {key} twice")
            rows[key] = row
    if not rows:
        sys.exit(f"model_check: {path} holds no port")
    return rows


def number(text):
    return None if text in ("", "-") else float(text)


def excluded(run, port, exclusions):
    mode = run.split("_")[0]
    return any(mode == where and fnmatch.fnmatchcase(port, pattern) for where, pattern in exclusions)


def compare_run(run, flat, model, limits, exclusions):
    optimism, pessimism = limits
    compared, misses, set_aside = [], [], []
    for key in sorted(set(flat) | set(model)):
        port, direction, side = key
        left, right = flat.get(key), model.get(key)
        if left is None or right is None:
            sys.exit(f"model_check: {key} is in one run only")
        flat_slack, model_slack = number(left["slack"]), number(right["slack"])
        if flat_slack is None and model_slack is None:
            continue
        item = {
            "port": port, "direction": direction, "side": side, "interface": interface(port),
            "flat": flat_slack, "model": model_slack, "difference": None, "arrival_difference": None,
            "flat_end": left["other_end"], "model_end": right["other_end"],
        }
        if flat_slack is not None and model_slack is not None:
            item["difference"] = model_slack - flat_slack
            if direction == "output":
                item["arrival_difference"] = number(right["arrival"]) - number(left["arrival"])
        if excluded(run, port, exclusions):
            set_aside.append(item)
            continue
        if item["difference"] is None:
            misses.append(item)
            continue
        compared.append(item)
        if item["difference"] > optimism or item["difference"] < -pessimism:
            misses.append(item)
    return compared, misses, set_aside


def slack_text(value):
    return "no path" if value is None else f"{value:.2f} ps"


def compare(args):
    limits = (args.optimism, args.pessimism)
    exclusions = [tuple(entry.split(":", 1)) for entry in args.exclude]
    if any(len(entry) != 2 for entry in exclusions):
        sys.exit("model_check: --exclude takes MODE:PORT")
    lines = ["Model check of the hand-off timing models", ""]
    lines.append("difference  model slack less flat slack, both in one timer")
    lines.append(f"limits      {args.optimism:+.1f} ps (model better), {-args.pessimism:+.1f} ps (model worse)")
    lines.append("")
    failed = False
    details = [["run", "port", "interface", "direction", "side", "flat_slack", "model_slack", "difference",
                "arrival_difference", "judged", "flat_end", "model_end"]]
    for run in args.runs:
        flat = read_run(f"{args.flat_dir or args.dir}/flat_{run}.tsv")
        model = read_run(f"{args.dir}/model_{run}.tsv")
        compared, misses, set_aside = compare_run(run, flat, model, limits, exclusions)
        mode, corner = run.split("_")
        lines.append(f"{mode} mode, {corner.upper()}: {len(compared)} port checks judged, {len(misses)} missed, "
                     f"{len(set_aside)} set aside")
        lines.append("")
        lines.append(f"{'interface':<10} {'check':<27} {'ports':>5} {'worst (ps)':>11}  {'port':<24} "
                     f"{'flat':>9} {'model':>9}")
        for name, _ in INTERFACES:
            for direction, side, label in CHECKS:
                items = [item for item in compared
                         if item["interface"] == name and item["direction"] == direction and item["side"] == side]
                if not items:
                    continue
                worst = max(items, key=lambda item: abs(item["difference"]))
                lines.append(f"{name:<10} {label:<27} {len(items):>5} {worst['difference']:>+11.2f}  "
                             f"{worst['port']:<24} {worst['flat']:>9.2f} {worst['model']:>9.2f}")
        lines.append("")
        for item in misses:
            difference = "" if item["difference"] is None else f", difference {item['difference']:+.2f} ps"
            lines.append(f"MISS {run} {item['port']} {item['direction']} {item['side']}: "
                         f"model {slack_text(item['model'])}, flat {slack_text(item['flat'])}{difference}")
        for item in set_aside:
            difference = "" if item["difference"] is None else f", difference {item['difference']:+.2f} ps"
            lines.append(f"set aside {run} {item['port']} {item['direction']} {item['side']}: "
                         f"model {slack_text(item['model'])}, flat {slack_text(item['flat'])}{difference}")
        if misses or set_aside:
            lines.append("")
        failed = failed or bool(misses)
        for item in compared + set_aside:
            values = [item["flat"], item["model"], item["difference"], item["arrival_difference"]]
            details.append([run, item["port"], item["interface"], item["direction"], item["side"]]
                           + ["" if value is None else f"{value:.3f}" for value in values]
                           + ["no" if item in set_aside else "yes", item["flat_end"], item["model_end"]])
    if args.exclude:
        lines.append(f"Set aside: {args.exclude_reason}")
        lines.append("")
    lines.append("result: " + ("MISS" if failed else "PASS"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.details, "w", newline="") as out:
        csv.writer(out, delimiter="\t", lineterminator="\n").writerows(details)
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    top = commands.add_parser("top")
    top.add_argument("--netlist", required=True)
    top.add_argument("--cell", required=True)
    top.add_argument("--top", default="model_top")
    top.add_argument("--instance", default="u_block")
    top.add_argument("--out", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--dir", required=True)
    check.add_argument("--runs", nargs="+", required=True)
    check.add_argument("--flat-dir")
    check.add_argument("--optimism", type=float, required=True)
    check.add_argument("--pessimism", type=float, required=True)
    check.add_argument("--exclude", action="append", default=[], metavar="MODE:PORT")
    check.add_argument("--exclude-reason", default="")
    check.add_argument("--out", required=True)
    check.add_argument("--details", required=True)

    args = parser.parse_args()
    if args.command == "top":
        write_top(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())

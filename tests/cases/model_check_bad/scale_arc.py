#!/usr/bin/env python3
import argparse
import re
import sys


def scale_numbers(line, factor):
    def scaled(quoted):
        numbers = quoted.group(1).split(",")
        return '"' + ",".join(f"{float(number) * factor:.3f}" for number in numbers) + '"'
    return re.sub(r'"([^"]*)"', scaled, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lib) as text:
        lines = text.read().split("\n")

    # Every delay table of the pin's clock-to-output groups, early and late.
    pin_open = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{')
    depth = 0
    inside_pin = inside_table = False
    edge_group = False
    scaled = 0
    for number, line in enumerate(lines):
        if not inside_pin:
            if pin_open.match(line):
                inside_pin = True
                depth = 1
            continue
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            inside_pin = False
            continue
        if re.match(r"^\s*timing\s*\(\s*\)", line):
            edge_group = False
        if re.match(r"^\s*timing_type\s*:\s*(rising|falling)_edge\s*;", line):
            edge_group = True
        if edge_group and re.match(r"^\s*cell_(rise|fall)\s*\(", line):
            inside_table = True
            continue
        if inside_table:
            if re.match(r"^\s*\}", line):
                inside_table = False
                scaled += 1
            else:
                lines[number] = scale_numbers(line, args.factor)
    if not scaled:
        sys.exit(f"{args.lib}: no clock-to-output table of pin {args.pin}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.out}: {scaled} tables of {args.pin} scaled by {args.factor}")


if __name__ == "__main__":
    main()

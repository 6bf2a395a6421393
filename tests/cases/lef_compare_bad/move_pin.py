"""Move the first shape of one pin of an abstract LEF by one M9 track."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

inside = False
moved = False
lines = []
with open(args.lef) as handle:
    for line in handle:
        if line.strip() == f"PIN {args.pin}":
            inside = True
        elif inside and not moved:
            match = re.match(r"(\s*RECT\s+)([0-9.]+) (\S+) ([0-9.]+) (.*)", line)
            if match:
                left, right = float(match.group(2)) + 0.036, float(match.group(4)) + 0.036
                line = f"{match.group(1)}{left:.3f} {match.group(3)} {right:.3f} {match.group(5)}\n"
                moved = True
        lines.append(line)
if not moved:
    raise SystemExit(f"{args.lef}: no shape of pin {args.pin}")
with open(args.out, "w") as handle:
    handle.writelines(lines)

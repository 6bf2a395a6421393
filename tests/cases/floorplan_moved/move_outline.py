#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Widen the die by one site and shift every row east by one site.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    site = round(0.054 * dbu)

    def wider(match):
        x0, y0, x1, y1 = (int(v) for v in match.groups())
        return "DIEAREA ( %d %d ) ( %d %d )" % (x0, y0, x1 + site, y1)

    def shifted(match):
        return "%s%d %s" % (match.group(1), int(match.group(2)) + site, match.group(3))

    text, dies = re.subn(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", wider, text)
    text, rows = re.subn(r"^(ROW \S+ \S+ )(-?\d+) (-?\d+)", shifted, text, flags=re.M)
    if dies != 1 or rows == 0:
        raise SystemExit("no die or no rows found in %s" % args.def_path)
    open(args.out, "w").write(text)
    print("die widened and %d rows shifted by %d units" % (rows, site))


if __name__ == "__main__":
    main()

"""Put the routes of a scratch routing session into a layout's DEF.

Each net named in the list takes its whole entry from the scratch DEF; every
other line of the layout's DEF is kept as it is.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def net_entries(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"{path}: no NETS section")
        name = None
        for line in handle:
            if line.startswith("END NETS"):
                return entries
            match = ENTRY.match(line)
            if match:
                name = match.group(1)
                entries[name] = []
            if name is None:
                sys.exit(f"{path}: a line outside any net in NETS: {line.strip()}")
            entries[name].append(line)
    sys.exit(f"{path}: NETS section does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF of the edited layout")
    parser.add_argument("--routes", required=True, help="DEF written by the routing session")
    parser.add_argument("--nets", required=True, help="nets to take from the routing session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    routes = net_entries(args.routes)
    missing = [name for name in names if name not in routes]
    if missing:
        sys.exit(f"not in {args.routes}: {' '.join(missing[:10])}")
    unrouted = [name for name in names if "ROUTED" not in "".join(routes[name]) and len(routes[name]) > 1]
    wanted = set(names)

    taken = 0
    with open(args.layout) as source, open(args.out, "w") as out:
        in_nets = False
        skipping = False
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
                skipping = False
            elif in_nets:
                match = ENTRY.match(line)
                if match:
                    skipping = match.group(1) in wanted
                    if skipping:
                        out.writelines(routes[match.group(1)])
                        taken += 1
                if skipping:
                    continue
            out.write(line)
    if taken != len(wanted):
        sys.exit(f"{taken} of {len(wanted)} nets found in {args.layout}")
    print(f"{taken} nets taken from {args.routes}")
    for name in unrouted:
        print(f"note: {name} has no wire in {args.routes}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold a layout's power grid and bumps to those of the layout it started from."""
import argparse
import collections
import re
import sys


def special_nets(path):
    """Each special net's wiring, one statement a line, with its layer counts."""
    nets, layers = {}, collections.Counter()
    inside, name = False, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            text = line.strip()
            start = re.match(r"- (\S+)", text)
            if start:
                name = start.group(1)
                nets[name] = []
                continue
            wire = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER) |NEW )(\S+)", text)
            if wire and name:
                nets[name].append(re.sub(r"^\+ (ROUTED|FIXED|COVER) ", "NEW ", text).rstrip(" ;"))
                layers[(name, wire.group(1))] += 1
    if not inside:
        sys.exit(f"{path}: no SPECIALNETS section")
    return nets, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("layout", help="DEF of the changed layout")
    args = parser.parse_args()

    start, start_layers = special_nets(args.start)
    layout, layout_layers = special_nets(args.layout)
    misses = []
    for name in sorted(set(start) | set(layout)):
        before, after = collections.Counter(start.get(name, [])), collections.Counter(layout.get(name, []))
        gone, new = before - after, after - before
        if gone or new:
            misses.append(f"MISS NET {name}: {sum(gone.values())} shapes gone, {sum(new.values())} new")
            for text in list(gone)[:3]:
                misses.append(f"  gone: {text}")
            for text in list(new)[:3]:
                misses.append(f"  new:  {text}")
    for (name, layer), count in sorted(start_layers.items()):
        print(f"{name:4s} {layer:4s} {count:7d} shapes in the start, {layout_layers[(name, layer)]:7d} in the layout")
    print("\n".join(misses))
    if misses:
        print(f"result: MISS ({len([line for line in misses if line.startswith('MISS')])} nets differ)")
        sys.exit(1)
    print(f"result: PASS ({sum(len(shapes) for shapes in start.values())} shapes of "
          f"{len(start)} special nets unchanged)")


if __name__ == "__main__":
    main()

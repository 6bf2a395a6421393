#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Signal layers with their preferred direction and track pitch in um.
LAYERS = {
    "M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
    "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064),
}


def read_def(path):
    """Die, macro boxes and the routed wire segments of every signal net."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)
    macros = []
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (fakeram\S*) .*?\( (-?\d+) (-?\d+) \)", components.group(0), re.M):
        macros.append((name, master, float(x) / units, float(y) / units))
    nets = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    if nets is None:
        raise SystemExit(f"{path}: no NETS section")
    segments = []
    for layer, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", nets.group(0)):
        if layer not in LAYERS:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (float(v) / units for v in (x0, y0, x1, y1))
        segments.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not segments:
        raise SystemExit(f"{path}: no routed segments")
    return die, macros, segments


def cut_count(segments, direction, position, low, high):
    """Wires of each layer of one direction that cross a cut line.

    A vertical cut at x = position between y = low and high is crossed by
    horizontal wires, a horizontal cut at y = position by vertical ones.
    """
    counts = {}
    for layer, x0, y0, x1, y1 in segments:
        if LAYERS[layer][0] != direction:
            continue
        if direction == "H" and x0 < position < x1 and low <= y0 <= high:
            counts[layer] = counts.get(layer, 0) + 1
        if direction == "V" and y0 < position < y1 and low <= x0 <= high:
            counts[layer] = counts.get(layer, 0) + 1
    return counts


def capacity(direction, length):
    return {layer: int(length / pitch) for layer, (way, pitch) in LAYERS.items() if way == direction}


def congestion_map(path, width, height, bin_x=25.0, bin_y=20.0):
    """Global-route overflow of a congestion report, summed in bins."""
    text = open(path).read()
    found = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)",
                       text, re.S)
    if not found and "violation type" in text:
        raise SystemExit(f"{path}: congestion markers that this script cannot read")
    bins = {}
    kinds = {}
    for kind, overflow, x, y in found:
        key = (int(float(x) // bin_x), int(float(y) // bin_y))
        bins[key] = bins.get(key, 0) + int(overflow)
        kinds[kind] = kinds.get(kind, 0) + 1
    columns = int(width // bin_x) + 1
    rows = int(height // bin_y) + 1
    print(f"{path}: {len(found)} congested gcells ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}),"
          f" overflow {sum(bins.values())}")
    print("overflow in bins of %.0f x %.0f um, north at the top" % (bin_x, bin_y))
    print("y \\ x " + " ".join(f"{int(i * bin_x):5d}" for i in range(columns)))
    for j in reversed(range(rows)):
        print(f"{int(j * bin_y):5d}  " + " ".join(f"{bins.get((i, j), 0):5d}" for i in range(columns)))
    return {"gcells": len(found), "overflow": sum(bins.values()), "kinds": kinds}


def main():
    parser = argparse.ArgumentParser(description="Wire demand across cut lines of a routed layout.")
    parser.add_argument("def_file")
    parser.add_argument("--facts", required=True, help="floorplan_facts.json of the layout")
    parser.add_argument("--congestion", help="global-route congestion report, drawn as a map of overflow")
    parser.add_argument("--out", help="JSON summary")
    args = parser.parse_args()

    if args.congestion:
        facts = json.load(open(args.facts))
        congestion_map(args.congestion, facts["die"][2], facts["die"][3])
        print()

    die, macros, segments = read_def(args.def_file)
    facts = json.load(open(args.facts))
    band = facts["band"]
    core = facts["core"]
    if len(macros) != 10:
        raise SystemExit(f"expected ten macros in the DEF, found {len(macros)}")

    summary = {"die": die, "band": band, "cuts": []}

    # East-west traffic crosses vertical cuts. Under the band it has the strip
    # on M2, M4 and M6; over the band only M6 is free of the macros.
    strip = (core[1], band[1])
    print(f"strip under the band: y {strip[0]:.1f} to {strip[1]:.1f} um, {strip[1] - strip[0]:.1f} um high")
    print(f"{'cut':>14} {'layer':>5} {'wires':>6} {'tracks':>6} {'use':>6}")
    step = (band[2] - band[0]) / 8
    for index in range(9):
        x = band[0] + index * step
        used = cut_count(segments, "H", x, strip[0], strip[1])
        tracks = capacity("H", strip[1] - strip[0])
        total_used = sum(used.values())
        total_tracks = sum(tracks.values())
        for layer in sorted(tracks):
            print(f"{'x=%.1f strip' % x:>14} {layer:>5} {used.get(layer, 0):6d} {tracks[layer]:6d}"
                  f" {used.get(layer, 0) / tracks[layer]:6.1%}")
        print(f"{'x=%.1f strip' % x:>14} {'all':>5} {total_used:6d} {total_tracks:6d} {total_used / total_tracks:6.1%}")
        summary["cuts"].append({"kind": "strip", "x": round(x, 2), "wires": used, "tracks": tracks})

    # North-south traffic between the band and the strip leaves each channel
    # on M3, M5 and M7 across the band's bottom edge.
    print()
    for channel in facts["channels"]:
        low, high = channel["x"]
        used = cut_count(segments, "V", band[1] + 0.5, low, high)
        tracks = capacity("V", high - low)
        for layer in sorted(tracks):
            print(f"{'channel %.1f' % low:>14} {layer:>5} {used.get(layer, 0):6d} {tracks[layer]:6d}"
                  f" {used.get(layer, 0) / tracks[layer]:6.1%}")
        summary["cuts"].append({"kind": "channel", "x": [low, high], "wires": used, "tracks": tracks})

    # The west and east margins beside the band carry the port traffic north
    # and south.
    print()
    for name in ("west_margin", "east_margin"):
        low, high = facts[name]
        used = cut_count(segments, "V", band[1] + 0.5, low, high)
        tracks = capacity("V", high - low)
        total = sum(used.values())
        print(f"{name:>14} {'all':>5} {total:6d} {sum(tracks.values()):6d} {total / max(1, sum(tracks.values())):6.1%}")
        summary["cuts"].append({"kind": name, "x": [low, high], "wires": used, "tracks": tracks})

    # Wire length by layer, for the total demand.
    lengths = {}
    for layer, x0, y0, x1, y1 in segments:
        lengths[layer] = lengths.get(layer, 0.0) + (x1 - x0) + (y1 - y0)
    print()
    for layer in sorted(lengths):
        print(f"wire on {layer}: {lengths[layer] / 1000:.1f} mm")
    summary["wire_mm"] = {layer: round(value / 1000, 2) for layer, value in lengths.items()}
    if args.out:
        json.dump(summary, open(args.out, "w"), indent=1)


if __name__ == "__main__":
    sys.exit(main())

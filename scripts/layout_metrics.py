#!/usr/bin/env python3
"""Cell figures of a placed or routed DEF: SLVT share, hold-buffer area, utilization and spare cells."""

import argparse
import json
import os
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 8.0
UTILIZATION_TARGET_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
SPARE_SHARE_PCT = (2.0, 3.0)

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x34.lef",
)]

# The hold repair names every buffer it adds hold<N>, and the ECO stage
# hold_eco<N>. Delay cells would be hold buffers under any name, but the
# flow never uses them.
HOLD_NAME = re.compile(r"^hold(_eco)?\d+$")
DELAY_MASTER = re.compile(r"^(HB\d|DLY)")
SLVT_MASTER = re.compile(r"_SL$")

# Spare cells for metal-only changes, counted apart from the logic. Each
# cluster ties its inputs low and clocks its flops on the group clock.
SPARE_NAME = re.compile(r"^spare_")
SPARE_FAMILIES = {
    "scan flop": r"^SDFH",
    "NAND2": r"^NAND2x",
    "NOR2": r"^NOR2x",
    "inverter": r"^INVx",
    "buffer": r"^BUFx",
    "AO22 (2:1 multiplexer)": r"^AO22x",
    "clock gate": r"^ICGx",
    "tie": r"^TIE(LO|HI)x",
}
TIE_MASTER = re.compile(r"^TIE(LO|HI)x")


class Failure(Exception):
    pass


class Master:
    def __init__(self, name, kind, width, height, pins):
        self.name = name
        self.kind = kind
        self.area = width * height
        self.width = width
        self.height = height
        self.pins = pins


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        found = 0
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Failure(f"{path}: {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = Master(name, classify(name, kind.group(1)), float(size.group(1)), float(size.group(2)),
                                   pins)
            found += 1
        if not found:
            raise Failure(f"{path}: no MACRO found")
    return masters


def classify(name, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class == "CORE SPACER":
        return "decap" if name.startswith("DECAP") else "fill"
    if lef_class.startswith("CORE"):
        return "logic"
    return "other"


class Design:
    """Rows, die and components of a DEF, read up to the end of COMPONENTS."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        declared = None
        with handle:
            section = None
            pending = ""
            for line in handle:
                if section == "COMPONENTS":
                    if line.startswith("END COMPONENTS"):
                        break
                    pending += line
                    if ";" not in line:
                        continue
                    item = re.match(r"\s*- (\S+) (\S+)(.*);", pending, re.S)
                    if not item:
                        raise Failure(f"{path}: cannot parse component '{pending.strip()[:80]}'")
                    name, master, rest = item.groups()
                    source = re.search(r"\+ SOURCE (\w+)", rest)
                    self.components.append((unescape(name), master, source.group(1) if source else ""))
                    pending = ""
                    continue
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    self.die = values[:4]
                elif line.startswith("ROW "):
                    row = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                    if not row:
                        raise Failure(f"{path}: cannot parse '{line.strip()}'")
                    self.rows.append(tuple(int(v) for v in row.groups()))
                elif line.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                    declared = int(line.split()[1])
            else:
                raise Failure(f"{path}: no END COMPONENTS")
        if self.units is None or self.die is None:
            raise Failure(f"{path}: no UNITS or DIEAREA")
        if not self.rows:
            raise Failure(f"{path}: no ROW")
        if declared != len(self.components):
            raise Failure(f"{path}: COMPONENTS declares {declared}, read {len(self.components)}")

    def core(self):
        """Bounding box of the rows in microns, the core as the floorplan made it."""
        heights = sorted({r[1] for r in self.rows})
        if len(heights) < 2:
            raise Failure(f"{self.path}: fewer than two row heights, no row pitch")
        pitch = min(b - a for a, b in zip(heights, heights[1:]))
        x0 = min(r[0] for r in self.rows)
        x1 = max(r[0] + r[2] * r[4] for r in self.rows)
        return x0 / self.units, heights[0] / self.units, x1 / self.units, (heights[-1] + pitch) / self.units


def unescape(name):
    return name.replace("\\", "")


def kind_of(name, cell):
    """The cell's kind, with spare logic cells as a kind of their own."""
    if cell.kind == "logic" and SPARE_NAME.match(name):
        return "spare"
    return cell.kind


def census(design, masters):
    """Count and area of the components by kind."""
    count, area = Counter(), Counter()
    missing = Counter()
    for name, master, _ in design.components:
        cell = masters.get(master)
        if cell is None:
            missing[master] += 1
            continue
        count[kind_of(name, cell)] += 1
        area[kind_of(name, cell)] += cell.area
    if missing:
        raise Failure(f"{design.path}: no LEF for {', '.join(sorted(missing)[:5])}")
    if not count["logic"]:
        raise Failure(f"{design.path}: no standard logic cells")
    return count, area


def verdict(figure, limit, passed, text):
    print(text)
    print(f"result: {'PASS' if passed else 'MISS'} ({figure} against {limit})")
    return 0 if passed else 1


# SLVT SHARE

def slvt_share(args, masters):
    design = Design(args.def_file)
    count, _ = census(design, masters)
    slvt = Counter()
    for name, master, _ in design.components:
        if SLVT_MASTER.search(master):
            slvt[kind_of(name, masters[master])] += 1

    logic = count["logic"]
    share = 100.0 * slvt["logic"] / logic
    physical = ("spare", "fill", "tap", "decap")
    every = logic + sum(count[kind] for kind in physical)
    every_slvt = slvt["logic"] + sum(slvt[kind] for kind in physical)
    lines = [
        f"SLVT share of cells, {design.path}",
        "",
        f"{'cells':<44} {'count':>8} {'SLVT':>8} {'share':>7}",
        f"{'logic cells, no spares, fill, taps, decaps':<44} {logic:>8} {slvt['logic']:>8} {share:>6.1f}%",
    ]
    for kind in physical:
        lines.append(f"{kind + ' cells':<44} {count[kind]:>8} {slvt[kind]:>8}")
    lines += [
        f"{'all standard cells':<44} {every:>8} {every_slvt:>8} {100.0 * every_slvt / every:>6.1f}%",
        f"{'macros, not counted':<44} {count['macro']:>8}",
        "",
        "The limit applies to the logic cells. Spare cells, fill, taps and decaps do no",
        "work in the design and are reported only.",
    ]
    return verdict(f"{share:.1f}%", f"at most {SLVT_LIMIT_PCT:.0f}%", share <= SLVT_LIMIT_PCT, "\n".join(lines))


# HOLD BUFFERS

def hold_buffers(args, masters):
    design = Design(args.def_file)
    count, area = census(design, masters)
    logic_area = area["logic"]
    hold = Counter()
    hold_area = 0.0
    delay_cells = 0
    for name, master, _ in design.components:
        cell = masters[master]
        named = HOLD_NAME.match(name)
        if named and cell.kind != "logic":
            raise Failure(f"{design.path}: {name} is a {cell.kind} cell ({master})")
        if kind_of(name, cell) == "spare":
            continue
        if named or DELAY_MASTER.match(master):
            hold[master] += 1
            hold_area += cell.area
            delay_cells += 0 if named else 1

    share = 100.0 * hold_area / logic_area
    lines = [
        f"Hold buffers, {design.path}",
        "",
        f"hold buffers (instances hold<N>, and delay cells)  {sum(hold.values()):>8}",
        f"of which delay cells under other names           {delay_cells:>8}",
        f"hold-buffer area (um2)                           {hold_area:>10.1f}",
        f"logic cell area without spares, fill, taps (um2) {logic_area:>10.1f}",
        f"share                                            {share:>9.2f}%",
        f"spare cells, in neither figure (um2)             {area['spare']:>10.1f}",
        "",
        "masters:",
    ]
    for master, number in sorted(hold.items(), key=lambda item: -item[1]):
        lines.append(f"  {master:<28} {number:>6}")
    return verdict(f"{share:.2f}%", f"under {HOLD_LIMIT_PCT:.0f}%", share < HOLD_LIMIT_PCT, "\n".join(lines))


# UTILIZATION

def netlist_masters(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    found = Counter()
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in masters:
            found[master] += 1
        elif master not in ("module", "input", "output", "inout", "wire", "assign"):
            raise Failure(f"{path}: no LEF for {master}")
    if not found:
        raise Failure(f"{path}: no cell instances")
    return found


def utilization(args, masters):
    design = Design(args.def_file)
    count, area = census(design, masters)
    x0, y0, x1, y1 = design.core()
    core_area = (x1 - x0) * (y1 - y0)

    synthesized = netlist_masters(args.netlist, masters)
    synth_area = sum(masters[m].area * n for m, n in synthesized.items() if masters[m].kind == "logic")
    synth_macros = sum(n for m, n in synthesized.items() if masters[m].kind == "macro")
    if synth_macros != count["macro"]:
        raise Failure(f"{args.netlist} has {synth_macros} macros, {design.path} has {count['macro']}")

    starting = 100.0 * (synth_area + area["macro"]) / core_area
    placed = 100.0 * (area["logic"] + area["macro"]) / core_area
    spares = 100.0 * area["spare"] / core_area
    every = 100.0 * sum(area.values()) / core_area
    lines = [
        f"Utilization, {design.path}",
        "",
        f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, {core_area:.1f} um2",
        f"macros: {count['macro']}, {area['macro']:.1f} um2",
        f"synthesized cells ({args.netlist}): {sum(n for m, n in synthesized.items() if masters[m].kind == 'logic')}, "
        f"{synth_area:.1f} um2",
        f"cells in the layout without spares, fill, taps and decaps: {count['logic']}, {area['logic']:.1f} um2",
        f"spare cells: {count['spare']}, {area['spare']:.1f} um2",
        "",
        f"{'starting, synthesized cells and macros over core':<52} {starting:>6.2f}%",
        f"{'layout, its cells and macros over core':<52} {placed:>6.2f}%",
        f"{'spare cells over core':<52} {spares:>6.2f}%",
        f"{'layout with spares, taps, decaps and fill':<52} {every:>6.2f}%",
        "",
        "The limit applies to the starting figure, which sized the core. The layout",
        "figures show what the flow has added since and have no limit. Spare cells",
        "are left out of the layout figure and shown on their own line.",
    ]
    passed = abs(starting - args.target) <= UTILIZATION_TOLERANCE_PCT
    return verdict(f"{starting:.2f}%", f"{args.target:.0f}% +/- {UTILIZATION_TOLERANCE_PCT:.0f}",
                   passed, "\n".join(lines))


# SPARE CELLS

def read_nets(path):
    """Pins and use of every net in a DEF's NETS section."""
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        section = False
        name = None
        for line in handle:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            entry = re.match(r"\s*- (\S+)(.*)", line)
            if entry and name is None:
                name, rest = entry.groups()
                nets[name] = {"pins": [], "use": "SIGNAL"}
                header = True
            elif name is None:
                raise Failure(f"{path}: cannot parse net line '{line.strip()[:80]}'")
            else:
                rest = line
            if header:
                body = rest.split("+", 1)
                nets[name]["pins"] += [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body[0])]
                header = len(body) == 1
            use = re.search(r"\+ USE (\w+)", rest)
            if use:
                nets[name]["use"] = use.group(1)
            if rest.rstrip().endswith(";"):
                name = None
    raise Failure(f"{path}: no NETS section")


def read_used(path):
    """Spare instances that a metal fix has put to work, one name a line."""
    if path is None:
        return set()
    try:
        with open(path) as handle:
            return {unescape(line.strip()) for line in handle if line.strip()}
    except OSError as error:
        raise Failure(f"cannot read the used spare cells {path}: {error.strerror}")


def spare_cells(args, masters):
    design = Design(args.def_file)
    count, area = census(design, masters)
    nets = read_nets(args.def_file)
    used = read_used(args.used)
    try:
        with open(args.chains) as handle:
            chains = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the scan chains {args.chains}: {error}")
    chained = {}
    for chain in chains:
        for flop in chain["flops"]:
            chained[unescape(flop)] = chain["chain"]

    spares = {name: master for name, master, _ in design.components
              if SPARE_NAME.match(name) and masters[master].kind == "logic"}
    if not spares:
        raise Failure(f"{design.path}: no spare cells (no component named spare_*)")
    faults = [f"{name}: listed as used, but no spare cell of the layout" for name in sorted(used - set(spares))]
    pin_net = {}
    for net, entry in nets.items():
        for inst, pin in entry["pins"]:
            pin_net[(inst, pin)] = net
    drivers = {}
    component_master = {name: master for name, master, _ in design.components}
    for net, entry in nets.items():
        for inst, pin in entry["pins"]:
            if inst == "PIN":
                continue
            cell = masters.get(component_master.get(inst))
            if cell and cell.pins.get(pin) == "OUTPUT":
                drivers[net] = (inst, component_master[inst])

    families = Counter()
    kinds = Counter()
    for name, master in sorted(spares.items()):
        cell = masters[master]
        kinds[master] += 1
        family = next((f for f, pattern in SPARE_FAMILIES.items() if re.match(pattern, master)), None)
        if family is None:
            faults.append(f"{name}: {master} is no spare type of the plan")
            continue
        families[family] += 1
        if name in chained and name not in used:
            faults.append(f"{name}: on scan chain {chained[name]}")
        for pin, direction in sorted(cell.pins.items()):
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if name in used:
                    if family != "tie" and (net is None or len(nets[net]["pins"]) < 2):
                        faults.append(f"{name}/{pin}: listed as used, but the output drives nothing")
                elif family == "tie":
                    loads = [p for p in nets[net]["pins"] if p != (name, pin)] if net else []
                    foreign = [f"{i}/{p}" for i, p in loads if not SPARE_NAME.match(i)]
                    if foreign:
                        faults.append(f"{name}/{pin}: the spare tie also holds {foreign[0]}")
                elif net is not None and len(nets[net]["pins"]) > 1:
                    faults.append(f"{name}/{pin}: output drives {net}")
                continue
            if net is None:
                faults.append(f"{name}/{pin}: input unconnected")
                continue
            driver = drivers.get(net)
            if family == "scan flop" and pin == "CLK":
                if nets[net]["use"] != "CLOCK" or driver is None or TIE_MASTER.match(driver[1]):
                    faults.append(f"{name}/{pin}: clock pin on {net}, which is no clock net")
            elif name in used:
                continue
            elif driver is None or not TIE_MASTER.match(driver[1]):
                faults.append(f"{name}/{pin}: input on {net}, driven by "
                              f"{driver[0] + ' (' + driver[1] + ')' if driver else 'no cell'}, not a tie")

    missing = [family for family in SPARE_FAMILIES if not families[family]]
    for family in missing:
        faults.append(f"no spare {family}")
    share = 100.0 * area["spare"] / area["logic"]
    low, high = SPARE_SHARE_PCT
    in_range = low <= share <= high
    lines = [
        f"Spare cells, {design.path}",
        "",
        f"{'master':<28} {'count':>6} {'area um2':>9}",
    ]
    for master, number in sorted(kinds.items()):
        lines.append(f"{master:<28} {number:>6} {number * masters[master].area:>9.2f}")
    lines += [
        f"{'all spare cells':<28} {len(spares):>6} {area['spare']:>9.2f}",
        "",
        f"logic cells without spares, fill and taps: {count['logic']}, {area['logic']:.1f} um2",
        f"spare share of that area: {share:.2f}%",
        f"spare scan flops on a chain of {args.chains}: "
        f"{sum(1 for name in spares if name in chained)} of {families['scan flop']}",
    ]
    if args.used is not None:
        in_use = sorted(used & set(spares))
        lines += [
            f"spare cells in use, listed in {args.used}: {len(in_use)}, "
            f"{sum(masters[spares[name]].area for name in in_use):.2f} um2",
        ]
        lines += [f"  {name} ({spares[name]})" for name in in_use]
    lines += [
        "",
        f"faults: {len(faults)}",
    ]
    lines += [f"  {fault}" for fault in faults[:200]]
    if len(faults) > 200:
        lines.append(f"  ... and {len(faults) - 200} more")
    rule = f"{low:.0f}-{high:.0f}%, every input tied, every flop clocked and off the chains"
    if args.used is not None:
        rule += ", cells in use excepted"
    return verdict(f"{share:.2f}% of cell area, {len(faults)} faults", rule, in_range and not faults,
                   "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figure", choices=("slvt-share", "hold-buffers", "utilization", "spare-cells"))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", default=LEFS, help="cell and macro LEFs")
    parser.add_argument("--netlist", default="build/synth/halong_tcu.v",
                        help="synthesized netlist, for the starting utilization")
    parser.add_argument("--chains", default="build/layout/scan_chains.json",
                        help="scan chains of the layout, for the spare cells")
    parser.add_argument("--used", metavar="FILE",
                        help="spare cells that a metal fix has put to work, one instance a line; their inputs may "
                             "be driven by logic and they may be on a chain, but each must drive a load")
    parser.add_argument("--target", type=float, default=UTILIZATION_TARGET_PCT,
                        help="starting utilization that sized the core, in percent")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        figure = {"slvt-share": slvt_share, "hold-buffers": hold_buffers, "utilization": utilization,
                  "spare-cells": spare_cells}[args.figure]
        return figure(args, masters)
    except Failure as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())

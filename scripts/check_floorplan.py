#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.01
OUTLINE_TOLERANCE_UM = 0.0005
CHAIN_COUNT = 16
CHAINS_PER_GROUP = 4
CHAIN_BALANCE = 0.01
SIGNAL_LAYERS = ("M2", "M7")
PIN_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
BAND_ORDER = ("tag", "config data", "walk", "stage 2")

ORIENT_MIRRORED = {"N": False, "FN": True, "S": True, "FS": False}


class Cell:
    def __init__(self, width, height, pins, block):
        self.width = width
        self.height = height
        self.pins = pins
        self.block = block


def read_lefs(folder):
    cells = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT ([\d.-]+) [\d.-]+ ([\d.-]+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT",
                                      float(rect.group(1)) if rect else 0.0)
            cells[match.group(1)] = Cell(float(size.group(1)), float(size.group(2)), pins,
                                         "CLASS BLOCK" in body)
    return cells


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", self.section(text, "COMPONENTS"), re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            self.components[name] = {
                "master": master,
                "x": int(place.group(1)) / self.dbu if place else None,
                "y": int(place.group(2)) / self.dbu if place else None,
                "orient": place.group(3) if place else None,
            }
        self.pins = {}
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", self.section(text, "PINS"), re.M | re.S):
            name, net, rest = match.groups()
            layer = re.search(r"\+ LAYER (\w+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            direction = re.search(r"\+ DIRECTION (\w+)", rest)
            if re.search(r"\+ USE (POWER|GROUND)", rest):
                continue
            self.pins[name] = {
                "net": net,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.dbu if place else None,
                "y": int(place.group(2)) / self.dbu if place else None,
                "direction": direction.group(1) if direction else None,
            }
        self.nets = {}
        self.wire_layers = defaultdict(set)
        for match in re.finditer(r"^\s*- (\S+)(.*?);", self.section(text, "NETS"), re.M | re.S):
            name, body = match.groups()
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", body):
                self.wire_layers[layer].add(name)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.misses.append(message)
        print("%s  %s" % ("ok  " if condition else "MISS", message))
        return condition


def core_box(design):
    x0 = min(r[0] for r in design.rows)
    y0 = min(r[1] for r in design.rows)
    x1 = max(r[2] for r in design.rows)
    row_height = min(b[1] - a[1] for a, b in zip(sorted(design.rows, key=lambda r: r[1]),
                                                 sorted(design.rows, key=lambda r: r[1])[1:])
                     if b[1] > a[1])
    y1 = max(r[1] for r in design.rows) + row_height
    return x0, y0, x1, y1, row_height


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def check_outline(check, design, floorplan, cells, outline):
    """Die and core against the outline that the flow settings freeze."""
    if outline is None:
        check.expect(False, "outline, aspect range or target utilization missing from the flow settings")
        return
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    low, high = outline["aspect"]
    check.expect(low - 1e-9 <= die_width / die_height <= high + 1e-9,
                 "die %.1f x %.1f um has an aspect ratio of %.3f, within %.3f to %.3f"
                 % (die_width, die_height, die_width / die_height, low, high))
    frozen_die = outline["die"][2:]
    frozen_core = outline["core"]
    x0, y0, x1, y1, _ = core_box(design)
    width, height = x1 - x0, y1 - y0
    check.expect(design.die[:2] == [0, 0]
                 and abs(die_width - frozen_die[0]) <= OUTLINE_TOLERANCE_UM
                 and abs(die_height - frozen_die[1]) <= OUTLINE_TOLERANCE_UM,
                 "die %.3f x %.3f um is the frozen %.3f x %.3f um" % (die_width, die_height, *frozen_die))
    check.expect(all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip((x0, y0, x1, y1), frozen_core)),
                 "core (%.3f %.3f) to (%.3f %.3f) um is the frozen core, %.3f x %.3f um"
                 % (x0, y0, x1, y1, frozen_core[2] - frozen_core[0], frozen_core[3] - frozen_core[1]))
    if floorplan is None:
        check.expect(False, "floorplan DEF for the starting utilization is missing")
        return
    area = sum(cells[c["master"]].width * cells[c["master"]].height
               for c in floorplan.components.values() if not is_physical(c["master"]))
    utilization = area / (width * height)
    check.expect(abs(utilization - outline["utilization"]) <= UTILIZATION_TOLERANCE,
                 "starting utilization (synthesized cells and macros over core) %.1f%%, target %.0f%%"
                 % (100 * utilization, 100 * outline["utilization"]))
    placed = sum(cells[c["master"]].width * cells[c["master"]].height
                 for c in design.components.values() if not is_physical(c["master"]))
    print("      placed utilization %.1f%%" % (100 * placed / (width * height)))


def macro_boxes(design, cells):
    boxes = {}
    for name, comp in design.components.items():
        cell = cells[comp["master"]]
        if cell.block and comp["x"] is not None:
            width, height = cell.width, cell.height
            if comp["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
    return boxes


def category(name, master):
    if "256x34" in master:
        return "tag"
    lowered = name.lower()
    if "walk" in lowered:
        return "walk"
    if "s2" in lowered:
        return "stage 2"
    if "cfg" in lowered:
        return "config data"
    return "unknown"


def check_macros(check, design, cells, min_channel):
    boxes = macro_boxes(design, cells)
    x0, y0, x1, y1, row_height = core_box(design)
    check.expect(len(boxes) == 10, "ten macros placed (%d)" % len(boxes))
    if not boxes:
        return []
    for name, box in boxes.items():
        comp = design.components[name]
        check.expect(comp["orient"] in ("N", "FN"), "%s stands upright (%s)" % (name, comp["orient"]))
    band_bottom = min(b[1] for b in boxes.values())
    check.expect(max(b[3] for b in boxes.values()) <= y1 + 1e-6 and y1 - max(b[3] for b in boxes.values()) < 5.0,
                 "band along the north edge of the core")
    tallest = max(cells[design.components[n]["master"]].height for n in boxes)
    check.expect(max(b[3] for b in boxes.values()) - band_bottom <= tallest + 2.0, "macros share one band")

    columns = []
    for name in sorted(boxes, key=lambda n: boxes[n][0]):
        box = boxes[name]
        comp = design.components[name]
        side = "east" if ORIENT_MIRRORED.get(comp["orient"], False) != \
            (cells[comp["master"]].pins.get("clk", ("", 0.0))[1] > cells[comp["master"]].width / 2) else "west"
        if columns and box[0] < columns[-1]["x1"] - 1e-6:
            columns[-1]["names"].append(name)
            columns[-1]["x1"] = max(columns[-1]["x1"], box[2])
        else:
            columns.append({"names": [name], "x0": box[0], "x1": box[2], "side": side})
    order = [max(BAND_ORDER.index(category(n, design.components[n]["master"]))
                 if category(n, design.components[n]["master"]) in BAND_ORDER else -1
                 for n in column["names"]) for column in columns]
    check.expect(-1 not in order and order == sorted(order),
                 "band order west to east: tags, configuration data, walk cache, stage-2 cache")
    tag_columns = [c for c in columns if any("256x34" in design.components[n]["master"] for n in c["names"])]
    check.expect(len(tag_columns) == 1 and len(tag_columns[0]["names"]) == 2, "tag macros stacked two high")

    channels = []
    for left, right in zip(columns, columns[1:]):
        if left["side"] == "east" or right["side"] == "west":
            width = right["x0"] - left["x1"]
            facing = left["side"] == "east" and right["side"] == "west"
            check.expect(facing and min_channel is not None and width >= min_channel,
                         "channel %.1f-%.1f um is %.1f um wide with pins on both sides" %
                         (left["x1"], right["x0"], width))
            channels.append((left["x1"], right["x0"], band_bottom, y1))
    check.expect(len(channels) >= 4, "four or more macro pairs face a channel (%d)" % len(channels))
    return channels


def check_keepouts(check, design, cells, halo):
    boxes = macro_boxes(design, cells)
    if halo is None:
        check.expect(False, "macro keep-out missing from the flow settings")
        return
    intrusions = []
    for name, comp in design.components.items():
        cell = cells[comp["master"]]
        if cell.block or comp["x"] is None:
            continue
        cx0, cy0 = comp["x"], comp["y"]
        cx1, cy1 = cx0 + cell.width, cy0 + cell.height
        for macro, box in boxes.items():
            keep_x, keep_y = halo
            if cx0 < box[2] + keep_x - 1e-6 and cx1 > box[0] - keep_x + 1e-6 and \
               cy0 < box[3] + keep_y - 1e-6 and cy1 > box[1] - keep_y + 1e-6:
                intrusions.append((name, macro))
    check.expect(not intrusions, "no cell inside a macro's keep-out of %.1f by %.1f um (%d inside%s)" %
                 (halo[0], halo[1], len(intrusions), ", e.g. %s at %s" % intrusions[0] if intrusions else ""))


def check_taps(check, design, channels):
    for x0, x1, y0, y1 in channels:
        rows = [r for r in design.rows if r[1] >= y0 - 1e-6 and r[1] < y1 and r[0] < x1 and r[2] > x0]
        tapped = set()
        for comp in design.components.values():
            if comp["master"].startswith("TAPCELL") and comp["x"] is not None and x0 <= comp["x"] < x1:
                tapped.add(round(comp["y"], 3))
        missing = [r for r in rows if round(r[1], 3) not in tapped]
        check.expect(rows and not missing, "channel %.1f-%.1f um: taps in %d of %d rows" %
                     (x0, x1, len(rows) - len(missing), len(rows)))


def check_pins(check, design):
    x0, y0, x1, y1 = design.die
    centre = (x0 + x1) / 2
    misplaced = []
    for name, pin in design.pins.items():
        if pin["x"] is None or name in ("VDD", "VSS"):
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = "west" if name.startswith("tbu_") else "east" if name.startswith("axi_") else "south"
        if side != wanted:
            misplaced.append("%s on the %s edge" % (name, side))
    check.expect(not misplaced, "pins by interface: TBU west, AXI east, the rest south (%d off%s)" %
                 (len(misplaced), ", e.g. " + misplaced[0] if misplaced else ""))
    for clock in ("core_clk", "fab_clk"):
        pin = design.pins.get(clock)
        near = pin is not None and pin["x"] is not None and abs(pin["x"] - centre) <= (x1 - x0) / 6
        check.expect(near, "%s in the middle third of the south edge" % clock)
    layers = {p["layer"] for p in design.pins.values() if p["layer"]}
    check.expect(layers <= PIN_LAYERS, "pin layers %s within M2-M7" % ",".join(sorted(layers)))


def check_chains(check, design, cells):
    drivers = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif inst in design.components:
                if cells[design.components[inst]["master"]].pins.get(pin, ("INOUT", 0))[0] == "OUTPUT":
                    drivers[net] = (inst, pin)
    pin_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def is_scan(inst):
        return inst in design.components and design.components[inst]["master"].startswith("SDFH")

    def single_input(inst):
        master = design.components[inst]["master"]
        inputs = [p for p, (d, _) in cells[master].pins.items() if d == "INPUT"]
        return inputs[0] if len(inputs) == 1 and re.match(r"(BUF|INV|HB|CKINV)", master) else None

    def scan_clock(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = design.components[source]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((source, "CLK"))
            elif master.startswith("AO22"):
                net = pin_net.get((source, "B1"))
            elif single_input(source):
                net = pin_net.get((source, single_input(source)))
            else:
                return None
        return None

    def crossing(inst, pin):
        """A chain passes from one clock's flops to the other's through an AND with scan_en."""
        return design.components[inst]["master"].startswith("AND2") and pin in ("A", "B")

    def next_links(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, frontier = [], [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for inst, pin in design.nets.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    elif pin == "SI" and is_scan(inst):
                        found.append((inst, pin))
                    elif inst in design.components and (single_input(inst) == pin or crossing(inst, pin)):
                        following.append(pin_net.get((inst, "Y")))
            frontier = [n for n in following if n]
            if not frontier:
                break
        return sorted(set(found))

    lengths = {}
    seen = set()
    for index in range(CHAIN_COUNT):
        net = design.pins.get("scan_in[%d]" % index, {}).get("net")
        flops = []
        ended = False
        while net is not None and len(flops) <= len(design.components):
            links = next_links(net)
            if len(links) != 1:
                break
            inst, pin = links[0]
            if inst == "PIN":
                ended = pin == "scan_out[%d]" % index
                break
            flops.append(inst)
            net = pin_net.get((inst, "QN"))
        clocks = {scan_clock(f) for f in flops}
        group = index // CHAINS_PER_GROUP
        check.expect(ended and flops, "chain %d reaches scan_out[%d] through %d flops" % (index, index, len(flops)))
        check.expect(clocks == {"scan_clk_%d" % group},
                     "chain %d shifts on scan_clk_%d alone (%s)" % (index, group, ",".join(sorted(map(str, clocks)))))
        lengths[index] = len(flops)
        seen.update(flops)
    spare_flops = {n for n in design.components if is_scan(n) and n.startswith("spare_")}
    scan_flops = {n for n in design.components if is_scan(n)} - spare_flops
    check.expect(scan_flops and seen == scan_flops,
                 "every scan flop on one chain (%d of %d)" % (len(seen & scan_flops), len(scan_flops)))
    check.expect(not seen & spare_flops,
                 "no spare flop on a chain (%d of %d spares)" % (len(seen & spare_flops), len(spare_flops)))
    if lengths and max(lengths.values()) > 0:
        spread = (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
        check.expect(spread <= CHAIN_BALANCE, "chains balanced within 1%% (%d to %d flops)" %
                     (min(lengths.values()), max(lengths.values())))


def check_layers(check, design, settings):
    wired = {layer for layer in design.wire_layers if re.match(r"M\d", layer)}
    outside = [l for l in wired if not SIGNAL_LAYERS[0] <= l <= SIGNAL_LAYERS[1] and l != "M1"]
    check.expect(not outside, "signal wires only on M2-M7 (%s)" % (",".join(sorted(wired)) or "none routed"))
    if settings is None:
        check.expect(False, "flow settings for the routing layers are missing")
        return
    low = re.search(r"MIN_ROUTING_LAYER\s+(M\d)", settings)
    high = re.search(r"MAX_ROUTING_LAYER\s+(M\d)", settings)
    check.expect(low and high and (low.group(1), high.group(1)) == SIGNAL_LAYERS,
                 "flow settings route signals on %s-%s" % (low.group(1) if low else "?", high.group(1) if high else "?"))


def setting(text, name):
    match = re.search(r"%s\s+([\d.]+)" % name, text or "")
    return float(match.group(1)) if match else None


def setting_list(text, name):
    match = re.search(r"%s\s+\{([\d.\s]+)\}" % name, text or "")
    return [float(value) for value in match.group(1).split()] if match else None


def read_outline(settings):
    """The outline that the settings freeze, or None where one is missing."""
    outline = {"die": setting_list(settings, "DIE_AREA"), "core": setting_list(settings, "CORE_AREA"),
               "aspect": setting_list(settings, "DIE_ASPECT_RANGE"),
               "utilization": setting(settings, "TARGET_UTILIZATION")}
    if None in outline.values() or len(outline["die"]) != 4 or len(outline["core"]) != 4 \
            or len(outline["aspect"]) != 2:
        return None
    return outline


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF (default: 1_floorplan.def beside --def)")
    parser.add_argument("--settings", action="append",
                        help="flow settings, a derivative's own ahead of flow/config.tcl; the first to set a"
                             " value gives it, as in the flow (default: flow/config.tcl)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    try:
        cells = read_lefs(args.lef_dir)
        design = Def(args.def_path)
        floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.def_path), "1_floorplan.def")
        floorplan = Def(floorplan_path) if os.path.exists(floorplan_path) else None
        paths = args.settings or ["flow/config.tcl"]
        settings = "\n".join(open(path).read() for path in paths) if all(map(os.path.exists, paths)) else None
    except (OSError, AttributeError) as error:
        print("MISS  cannot read the inputs: %s" % error)
        return 1

    check = Checker()
    try:
        check_outline(check, design, floorplan, cells, read_outline(settings))
        channels = check_macros(check, design, cells, setting(settings, "MACRO_CHANNEL_MIN"))
        halo = (setting(settings, "MACRO_ROWS_HALO_X"), setting(settings, "MACRO_ROWS_HALO_Y"))
        check_keepouts(check, design, cells, None if None in halo else halo)
        check_taps(check, design, channels)
        check_pins(check, design)
        check_chains(check, design, cells)
        check_layers(check, design, settings)
    except (KeyError, ValueError) as error:
        check.expect(False, "check stopped on %r" % error)
    print("%d passed, %d failed" % (check.passes, len(check.misses)))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import concurrent.futures
import datetime
import glob
import math
import os
import re
import shutil
import subprocess
import sys
import threading

import numpy as np

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "asap7")
CELL_NETLIST = os.path.join(KIT, "netlist", "asap7sc7p5t_28_L.sp")
MODELS = os.path.join(KIT, "models", "ngspice", "7nm_SS.pm")
OSDI = os.path.join(KIT, "models", "osdi", "bsimcmg.osdi")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SS_LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM", "asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib")
LOAD_CELL = "INVx1_ASAP7_75t_L"

# TESTBENCH
# The first clock edge sets the old value, the second one samples the data
# edge. Times in seconds.
FIRST_EDGE = 50e-12
SECOND_EDGE = 400e-12
STOP = 900e-12
CLOCK_RAMP = 40e-12                 # 0 to 100%
DATA_RAMP = 30e-12
LOAD_CAP = 1.0e-15                  # wire and the next flop's scan input, beside the inverter
SETUP_LIMIT = 50e-12                # captured for certain
HOLD_LIMIT = -50e-12                # missed for certain

# SWEEP AND FIT
BISECTIONS = 33
EXTRA_OFFSETS = np.concatenate([np.logspace(-12, -14, 3), np.logspace(-15, -17, 9)])
FIT_FLOOR = 8e-18                   # closer, the simulator's own error shows
FIT_EXCESS = 80e-12                 # beyond the nominal clock to output
OUTLIER = 3e-12                     # from the first line
MAX_OUTLIERS = 3
MIN_POINTS = 8
MIN_R2 = 0.999

# DATA RATES
# Changes per second at each first stage, at most, from the clock periods in
# seconds. A register access is a four-phase handshake of at least 8 fab_clk
# cycles. The request and acknowledge change twice in each, and the interrupt
# level falls only on a register write and rises at most once after it. The
# BIST start changes at most twice per DR scan of at least 4 tap_tck cycles.
# done rises only at the end of a full run of 3,844 core_clk cycles (march,
# drain and sweep) and falls once after it.
ACCESS_FAB_CYCLES = 8
DR_SCAN_TCK_CYCLES = 4
BIST_RUN_CYCLES = 3844
CROSSINGS = {
    "u_regs.u_req_sync": ("fab_clk", "core_clk", lambda p: 2 / (ACCESS_FAB_CYCLES * p["fab_clk"])),
    "u_ahb_bridge.u_ack_sync": ("core_clk", "fab_clk", lambda p: 2 / (ACCESS_FAB_CYCLES * p["fab_clk"])),
    "u_ahb_bridge.u_irq_sync": ("core_clk", "fab_clk", lambda p: 2 / (ACCESS_FAB_CYCLES * p["fab_clk"])),
    "u_mbist.u_start_sync": ("tap_tck", "core_clk", lambda p: 2 / (DR_SCAN_TCK_CYCLES * p["tap_tck"])),
    "u_test_access.u_done_sync": ("core_clk", "tap_tck", lambda p: 2 / (BIST_RUN_CYCLES * p["core_clk"])),
}
COPIES = 4
YEAR = 365.25 * 86400


class Miss(Exception):
    pass


# At most this many ngspice runs at once, set from --jobs.
slots = threading.Semaphore(1)


def ss_corner():
    libs = sorted(glob.glob(SS_LIBERTY))
    if not libs:
        raise Miss(f"no SS Liberty matches {SS_LIBERTY}")
    text = open(libs[0]).read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    if not voltage or not temperature:
        raise Miss(f"no nominal voltage or temperature in {libs[0]}")
    return float(voltage.group(1)), float(temperature.group(1)), libs[0]


# CELL NETLISTS
# ngspice takes an OSDI device only under a name that begins with N, and
# BSIM-CMG has no W, so the kit's transistors are renamed and their W dropped
# in a copy that stays in the run folder.
def cell_netlist(name, lines):
    selected = []
    keep = False
    pins = None
    for line in lines:
        match = re.match(r"\.subckt\s+(\S+)(.*)", line, re.I)
        if match and (match.group(1) == name or match.group(1).startswith(f"PM_{name}%")):
            keep = True
            if match.group(1) == name:
                pins = match.group(2).split()
        if keep:
            if re.match(r"M\w*\s", line):
                line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
            selected.append(line)
            if re.match(r"\.ends", line, re.I):
                keep = False
    if pins is None:
        raise Miss(f"{name} is not in {CELL_NETLIST}")
    return selected, pins


def write_cells(names, path):
    if not os.path.exists(CELL_NETLIST):
        raise Miss(f"{CELL_NETLIST} is missing")
    lines = open(CELL_NETLIST).read().splitlines()
    pins = {}
    with open(path, "w") as out:
        out.write(f"* {', '.join(names)} from {CELL_NETLIST}, transistors renamed for ngspice\n")
        for name in names:
            selected, pins[name] = cell_netlist(name, lines)
            out.write("\n".join(selected) + "\n")
    return pins


# DECKS
def pwl(points):
    return " ".join(f"{time:.17e} {value:.6g}" for time, value in points)


def write_deck(path, cell, pins, edge, offset, corner, include):
    vdd, temperature, _ = corner
    old, new = (0.0, vdd) if edge == "rise" else (vdd, 0.0)
    data_time = SECOND_EDGE - offset
    clock = [(0, 0), (FIRST_EDGE - CLOCK_RAMP / 2, 0), (FIRST_EDGE + CLOCK_RAMP / 2, vdd),
             (FIRST_EDGE + 100e-12, vdd), (FIRST_EDGE + 100e-12 + CLOCK_RAMP, 0),
             (SECOND_EDGE - CLOCK_RAMP / 2, 0), (SECOND_EDGE + CLOCK_RAMP / 2, vdd)]
    data = [(0, old), (data_time - DATA_RAMP / 2, old), (data_time + DATA_RAMP / 2, new)]
    nodes = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "D": "d", "QN": "qn", "SE": "se", "SI": "0"}
    if any(pin not in nodes for pin in pins):
        raise Miss(f"{cell} has pins {pins}, not those of a flop with QN")
    name = os.path.splitext(os.path.basename(path))[0]
    text = f"""* {cell} {edge} data edge {offset:.17e} s before the clock edge
.include {MODELS}
.include cells.sp
.temp {temperature:g}
.param scan_enable=0
vvdd vdd 0 {vdd:g}
vse se 0 {{scan_enable}}
vclk clk 0 pwl({pwl(clock)})
vd d 0 pwl({pwl(data)})
xflop {' '.join(nodes[pin] for pin in pins)} {cell}
xload 0 vdd qn load {LOAD_CELL}
cload load 0 {LOAD_CAP:g}
"""
    if include:
        text += f".include {include}\n"
    # KLU takes a fifth of the time of the default solver on the scan flop.
    text += f""".options klu
.tran 0.5p {STOP:g}
.control
run
wrdata {name}.txt v(qn)
.endc
.end
"""
    with open(path, "w") as out:
        out.write(text)


def run_deck(folder, name, cell, pins, edge, offset, corner, include):
    deck = os.path.join(folder, name + ".sp")
    write_deck(deck, cell, pins, edge, offset, corner, include)
    data = os.path.join(folder, name + ".txt")
    if os.path.exists(data):
        os.remove(data)
    with slots, open(os.path.join(folder, name + ".log"), "w") as log:
        try:
            result = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            raise Miss(f"{name}: ngspice ran out of time")
    if result.returncode != 0 or not os.path.exists(data):
        raise Miss(f"{name}: ngspice failed (exit {result.returncode}), see {name}.log")
    table = np.loadtxt(data)
    if table.ndim != 2 or table[-1, 0] < STOP * 0.999:
        raise Miss(f"{name}: the transient stopped at {table[-1, 0] if table.ndim == 2 else 0:.3e} s")
    return outcome(table[:, 0], table[:, 1], edge, corner[0])


# Whether the new value was taken, and the clock to output time of the last
# crossing of half the supply after the sampling edge. Neither where QN is
# still unresolved at the end.
def outcome(time, qn, edge, vdd):
    after = time > SECOND_EDGE
    time, qn = time[after], qn[after]
    if abs(qn[-1] - (0 if qn[-1] < vdd / 2 else vdd)) > 0.1 * vdd:
        return None, None
    taken = bool(qn[-1] < vdd / 2) if edge == "rise" else bool(qn[-1] > vdd / 2)
    crossings = np.nonzero(np.diff(np.sign(qn - vdd / 2)))[0]
    if not taken or not len(crossings):
        return taken, None
    i = crossings[-1]
    crossing = time[i] + (vdd / 2 - qn[i]) * (time[i + 1] - time[i]) / (qn[i + 1] - qn[i])
    return taken, crossing - SECOND_EDGE


# SWEEP
# Bisection of the data to clock offset between a sure capture and a sure
# miss, then captures at set distances from the boundary.
def characterise(folder, cell, pins, edge, corner, include, pool):
    tag = f"{cell}_{edge}"
    points = []

    def run(index, offset):
        taken, delay = run_deck(folder, f"{tag}_{index:02d}", cell, pins, edge, offset, corner, include)
        points.append((offset, taken, delay))
        return taken, delay

    taken, nominal = run(0, SETUP_LIMIT)
    if not taken:
        raise Miss(f"{tag}: no capture with the data edge {SETUP_LIMIT * 1e12:.0f} ps before the clock edge")
    taken, _ = run(1, HOLD_LIMIT)
    if taken is not False:
        raise Miss(f"{tag}: captured with the data edge {-HOLD_LIMIT * 1e12:.0f} ps after the clock edge")
    low, high = HOLD_LIMIT, SETUP_LIMIT
    for index in range(BISECTIONS):
        middle = (low + high) / 2
        taken, _ = run(index + 2, middle)
        if taken is None:
            low = high = middle
            break
        if taken:
            high = middle
        else:
            low = middle
    boundary = (low + high) / 2

    extra = [pool.submit(run_deck, folder, f"{tag}_x{index:02d}", cell, pins, edge, boundary + distance,
                         corner, include) for index, distance in enumerate(EXTRA_OFFSETS)]
    for distance, future in zip(EXTRA_OFFSETS, extra):
        taken, delay = future.result()
        points.append((boundary + distance, taken, delay))

    with open(os.path.join(folder, f"{tag}_points.tsv"), "w") as out:
        out.write("offset_s\tdistance_s\ttaken\tclock_to_q_s\n")
        for offset, taken, delay in sorted(points):
            out.write(f"{offset:.17e}\t{offset - boundary:+.3e}\t{'-' if taken is None else int(taken)}\t"
                      f"{'' if delay is None else f'{delay:.6e}'}\n")
    return fit(tag, points, boundary, high - low, nominal)


# FIT
# tcq = t0 + tau ln(T0 / d) on the capture side, d the distance from the
# boundary. The window of both sides together is taken as 2 T0, because the
# decay from the balance point is the same either way. A run now and then
# lands a few ps off the line, so points that far from a first fit are left
# out, and counted in the report.
def fit(tag, points, boundary, resolution, nominal):
    floor = max(FIT_FLOOR, 100 * resolution)
    used = [(offset - boundary, delay) for offset, taken, delay in points
            if taken and delay is not None and offset - boundary >= floor and delay >= nominal + FIT_EXCESS]
    if len(used) < MIN_POINTS:
        raise Miss(f"{tag}: {len(used)} metastable points, {MIN_POINTS} needed")
    x = np.log([distance for distance, _ in used])
    y = np.array([delay for _, delay in used])
    slope, intercept = np.polyfit(x, y, 1)
    far = np.abs(y - (slope * x + intercept)) > OUTLIER
    if far.sum() > MAX_OUTLIERS:
        raise Miss(f"{tag}: {far.sum()} points more than {OUTLIER * 1e12:g} ps off the line")
    x, y = x[~far], y[~far]
    if len(x) < MIN_POINTS:
        raise Miss(f"{tag}: {len(x)} metastable points on the line, {MIN_POINTS} needed")
    slope, intercept = np.polyfit(x, y, 1)
    residual = y - (slope * x + intercept)
    r2 = 1 - np.sum(residual ** 2) / np.sum((y - y.mean()) ** 2)
    tau = -slope
    if tau <= 0:
        raise Miss(f"{tag}: clock to output does not grow towards the boundary")
    if r2 < MIN_R2:
        raise Miss(f"{tag}: poor fit, R2 {r2:.4f} under {MIN_R2}")
    t0 = math.exp((intercept - nominal) / tau)
    return {"tag": tag, "tau": tau, "T0": t0, "window": 2 * t0, "nominal": nominal, "boundary": boundary,
            "resolution": resolution, "points": len(x), "outliers": int(far.sum()), "r2": r2,
            "span": (math.exp(x.min()), math.exp(x.max())),
            "max_residual": float(np.max(np.abs(residual)))}


# RESOLUTION TIME AND MTBF
def read_paths(path):
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        for line in source:
            if line.strip():
                rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    if not rows:
        raise Miss(f"{path} lists no synchronizer")
    return rows


def mtbf_table(grades, fits):
    rows = []
    for grade, paths in grades:
        periods = {row["clock"]: float(row["period"]) * 1e-12 for row in paths}
        found = {row["synchronizer"] for row in paths}
        if found != set(CROSSINGS):
            raise Miss(f"{grade}: synchronizers {sorted(found)} differ from {sorted(CROSSINGS)}")
        for row in paths:
            source, destination, rate = CROSSINGS[row["synchronizer"]]
            if row["clock"] != destination:
                raise Miss(f"{grade}: {row['synchronizer']} is clocked by {row['clock']}, not {destination}")
            cell_fits = [fits[key] for key in fits if key.startswith(row["cell"] + "_")]
            if not cell_fits:
                raise Miss(f"{row['cell']} was not characterised")
            tau = max(item["tau"] for item in cell_fits)
            window = max(item["window"] for item in cell_fits)
            resolution = float(row["slack"]) * 1e-12
            clock = 1 / periods[destination]
            data = rate(periods)
            # MTBF = exp(t_r / tau) / (Tw f_clk f_data), kept as a logarithm
            # because the slow clocks' figures overflow a float.
            log_years = resolution / tau - math.log(window * clock * data * YEAR)
            rows.append({"grade": grade, "synchronizer": row["synchronizer"], "cell": row["cell"],
                         "source": source, "destination": destination, "clock": clock, "data": data,
                         "resolution": resolution, "tau": tau, "window": window, "log_years": log_years})
    return rows


def years(log_value):
    exponent = math.floor(log_value / math.log(10))
    mantissa = math.exp(log_value - exponent * math.log(10))
    return f"{mantissa:.1f}e{exponent:+d}"


def main():
    parser = argparse.ArgumentParser(description="Synchronizer tau, window and MTBF from the kit's cell netlists")
    parser.add_argument("--paths", action="append", default=[], metavar="GRADE=FILE",
                        help="first to second stage paths of a layout, from sync_paths.tcl")
    parser.add_argument("--cell", action="append", default=[], help="characterise this cell only")
    parser.add_argument("--deck-include", help="SPICE lines included in every deck")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "mtbf.txt")
    lines = [f"Synchronizer MTBF, {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC", ""]
    try:
        status = measure(args, lines)
    except Miss as miss:
        lines += ["", f"result: MISS ({miss})"]
        status = 1
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def measure(args, lines):
    if not shutil.which("ngspice"):
        raise Miss("ngspice is not on PATH")
    for path in (CELL_NETLIST, MODELS, OSDI):
        if not os.path.exists(path):
            raise Miss(f"{path} is missing")
    include = os.path.abspath(args.deck_include) if args.deck_include else None
    if include and not os.path.exists(include):
        raise Miss(f"{include} is missing")

    grades = []
    for item in args.paths:
        grade, _, path = item.partition("=")
        if not path or not os.path.exists(path):
            raise Miss(f"no paths file in --paths {item}")
        grades.append((grade, read_paths(path)))
    cells = sorted(set(args.cell) | {row["cell"] for _, paths in grades for row in paths})
    if not cells:
        raise Miss("no cell to characterise: give --paths or --cell")

    corner = ss_corner()
    folder = os.path.join(args.out, "decks")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    # One thread a run: ngspice's default of eight swamps the cores when the
    # runs go side by side.
    with open(os.path.join(folder, ".spiceinit"), "w") as out:
        out.write(f"osdi {OSDI}\nset num_threads=1\n")
    pins = write_cells(cells + [LOAD_CELL], os.path.join(folder, "cells.sp"))

    lines += [f"models     {MODELS}, {corner[0]:g} V, {corner[1]:g} C (from {os.path.basename(corner[2])})",
              f"cells      {CELL_NETLIST}",
              f"load       {LOAD_CELL} and {LOAD_CAP * 1e15:g} fF on QN; clock ramp {CLOCK_RAMP * 1e12:g} ps, "
              f"data ramp {DATA_RAMP * 1e12:g} ps (0 to 100%)",
              f"sweep      {BISECTIONS} bisections from {HOLD_LIMIT * 1e12:+.0f} to {SETUP_LIMIT * 1e12:+.0f} ps, "
              f"{len(EXTRA_OFFSETS)} captures from {EXTRA_OFFSETS[0]:.0e} to {EXTRA_OFFSETS[-1]:.1e} s "
              f"from the boundary",
              f"fit        captures beyond nominal + {FIT_EXCESS * 1e12:g} ps and at least {FIT_FLOOR:.0e} s "
              f"from the boundary, up to {MAX_OUTLIERS} points more than {OUTLIER * 1e12:g} ps off left out, "
              f"{MIN_POINTS} points and R2 {MIN_R2} at least"]
    if include:
        lines.append(f"include    {include}")
    lines.append("")

    global slots
    slots = threading.Semaphore(args.jobs)
    fits = {}
    failures = []
    sweeps = [(cell, edge) for cell in cells for edge in ("rise", "fall")]
    with concurrent.futures.ThreadPoolExecutor(len(sweeps)) as pool, \
            concurrent.futures.ThreadPoolExecutor(len(EXTRA_OFFSETS)) as extra_pool:
        jobs = [pool.submit(characterise, folder, cell, pins[cell], edge, corner, include, extra_pool)
                for cell, edge in sweeps]
        for job in concurrent.futures.as_completed(jobs):
            try:
                result = job.result()
                fits[result["tag"]] = result
            except Miss as miss:
                failures.append(str(miss))

    lines.append(f"{'cell and data edge':<28} {'tau ps':>7} {'T0 ps':>9} {'Tw ps':>9} {'tcq ps':>7} "
                 f"{'setup ps':>9} {'points':>6} {'off':>3} {'R2':>7} {'res ps':>6}  span (s)")
    for tag in sorted(fits):
        item = fits[tag]
        lines.append(f"{tag:<28} {item['tau'] * 1e12:7.2f} {item['T0'] * 1e12:9.3f} {item['window'] * 1e12:9.3f} "
                     f"{item['nominal'] * 1e12:7.1f} {item['boundary'] * 1e12:9.4f} {item['points']:6d} {item['outliers']:3d} "
                     f"{item['r2']:7.4f} {item['max_residual'] * 1e12:6.2f}  "
                     f"{item['span'][0]:.0e} to {item['span'][1]:.0e}")
    if failures:
        raise Miss("; ".join(sorted(failures)))

    if grades:
        rows = mtbf_table(grades, fits)
        lines += ["", f"{'grade':<7} {'synchronizer':<27} {'from':<9} {'to':<9} {'f_clk MHz':>9} {'f_data M/s':>10} "
                  f"{'t_r ps':>7} {'tau ps':>7} {'Tw ps':>7} {'MTBF years':>10}"]
        for row in rows:
            lines.append(f"{row['grade']:<7} {row['synchronizer']:<27} {row['source']:<9} {row['destination']:<9} "
                         f"{row['clock'] / 1e6:9.1f} {row['data'] / 1e6:10.3f} {row['resolution'] * 1e12:7.1f} "
                         f"{row['tau'] * 1e12:7.2f} {row['window'] * 1e12:7.3f} {years(row['log_years']):>10}")
        lines.append("")
        for grade, _ in grades:
            block = -np.logaddexp.reduce([-row["log_years"] for row in rows if row["grade"] == grade])
            lines.append(f"{grade}: one block {years(block)} years, {COPIES} copies "
                         f"{years(block - math.log(COPIES))} years")
    lines += ["", "result: PASS"]
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x34.v", "tb/ijtag/ijtag_tb.sv"]
REGISTERS = ["BIST_S2", "BIST_WALK", "BIST_CFG"]   # in path order from tap_tdo

# STUCK CELLS
# One cell a macro as (address, bit, value), over the first and last rows and
# columns and both values. Macros 0 and 1 are 256x34, the others 256x128.
STUCK_CELLS = {
    0: (0, 33, 0),
    1: (200, 0, 1),
    2: (255, 127, 1),
    3: (128, 0, 0),
    4: (13, 64, 1),
    5: (96, 31, 0),
    6: (77, 93, 1),
    7: (170, 100, 0),
    8: (1, 7, 1),
    9: (254, 120, 0),
}


class Checks:
    def __init__(self):
        self.rows = []
        self.misses = []

    def add(self, item, expected, measured):
        passed = str(expected) == str(measured)
        self.rows.append((item, str(expected), str(measured), "PASS" if passed else "MISS"))
        if not passed:
            self.misses.append(f"MISS {item}: expected {expected}, measured {measured}")
        return passed


# SOURCES

def cell_models():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        sys.exit("FLOW_HOME is not set, so the kit's cell models can't be found")
    folder = os.path.join(flow, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    # empty.v gives the physical-only cells; dff.v repeats flops of the SEQ file.
    files.append(os.path.join(folder, "empty.v"))
    missing = [f for f in files if not os.path.exists(f)]
    if len(files) < 6 or missing:
        sys.exit(f"cell models missing in {folder}")
    return files


# The kit models only the RVT cells. The LVT and SLVT cells of the netlist
# have the same functions, so their names are mapped to the RVT ones.
def prepare_netlist(source, target):
    with open(source) as handle:
        text = handle.read()
    if not re.search(r"^module\s+halong_tcu\b", text, re.M):
        sys.exit(f"{source} holds no module halong_tcu")
    text, count = re.subn(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
    with open(target, "w") as handle:
        handle.write(text)
    return count


def sources(design, folder, bench_folder):
    """The design and bench files, and the number of cell names mapped."""
    bench = [os.path.relpath(os.path.join(bench_folder, name)) for name in BENCH]
    if design == "rtl":
        with open(os.path.join(bench_folder, "design.json")) as handle:
            rtl = json.load(handle)["files"]
        return rtl + [os.path.relpath(os.path.join(bench_folder, "tb/models/icg_cells.v"))] + bench, 0
    os.makedirs(folder, exist_ok=True)
    prepared = os.path.join(folder, "netlist.v")
    renamed = prepare_netlist(design, prepared)
    return [prepared] + bench + cell_models(), renamed


# RUN AND PARSE

def run(command, name, folder, timeout):
    log = os.path.join(folder, f"{name.replace(' ', '')}.log")
    started = time.time()
    problem = None
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code, problem = None, f"timed out after {timeout} s"
        except OSError as error:
            code, problem = None, f"could not start: {error}"
    with open(log, errors="replace") as handle:
        output = handle.read()
    if problem:
        output += f"\n{problem}\n"
        with open(log, "a") as handle:
            handle.write(f"\n{problem}\n")
    seconds = time.time() - started
    return {"name": name, "code": code, "status": problem or f"exit {code}", "problem": problem, "output": output,
            "seconds": seconds, "log": log}


def to_int(bits):
    """Bits as printed by the bench, first out of tap_tdo first."""
    if not bits or any(c not in "01" for c in bits):
        return None
    return int(bits[::-1], 2)


def parse(output):
    scans, irs, bists, ports, ended = {}, {}, {}, {}, False
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SCAN" and len(words) == 6:
            scans[words[1]] = (int(words[3]), words[5])
        elif words[0] == "IR" and len(words) == 4:
            irs[words[1]] = words[3]
        elif words[0] == "BIST" and len(words) == 10:
            bists[words[1]] = {"select": words[3], "polls": int(words[5]), "length": int(words[7]),
                               "captured": words[9]}
        elif words[0] == "PORTS" and len(words) == 12:
            ports[words[1]] = dict(zip(words[2::2], words[3::2]))
        elif words[:2] == ["IJTAG", "END"]:
            ended = True
    return scans, irs, bists, ports, ended


# CHECKS

def ones(bits):
    return {i for i, c in enumerate(bits) if c == "1"}


def check_run(run_result, expect, checks, label, fault_macro=None):
    """Checks one simulation and returns the segment lengths and the BIST outcome of each macro."""
    scans, irs, bists, ports, ended = parse(run_result["output"])
    outcome = {}
    lengths = {}
    if not checks.add(f"{label}: bench reached its end", "yes", "yes" if ended and run_result["code"] == 0
                      else f"no ({run_result['status']}, {run_result['log']})"):
        return lengths, outcome
    macros = expect["macros"]
    segments = expect["segments"]
    idcode = int(expect["idcode"], 16)
    ir_capture = int(expect["ir_capture"], 2)

    def scan(name):
        if name not in scans:
            checks.add(f"{label}: scan {name} printed", "yes", "no")
            return -1, ""
        return scans[name]

    # TAP
    for name in ("idcode_reset", "idcode"):
        length, bits = scan(name)
        checks.add(f"{label}: {name} length", expect["dr_lengths"]["idcode"], length)
        value = to_int(bits[:32])
        checks.add(f"{label}: {name} value", f"{idcode:08X}", "unknown" if value is None else f"{value:08X}")
    for name in ("idcode", "bypass", "ijtag"):
        value = to_int(irs.get(name, ""))
        checks.add(f"{label}: IR capture before {name}", f"{ir_capture:04b}",
                   "missing" if value is None else f"{value:04b}")
    length, _ = scan("bypass")
    checks.add(f"{label}: BYPASS length", expect["dr_lengths"]["bypass"], length)

    # SIBS AND SEGMENT LENGTHS
    closed, closed_bits = scan("closed")
    checks.add(f"{label}: IJTAG path with both SIBs closed", expect["dr_lengths"]["ijtag_closed"], closed)
    checks.add(f"{label}: SIBs captured closed after reset", "00", closed_bits)
    scan_open, scan_bits = scan("scan_open")
    lengths["SCAN_CFG"] = scan_open - closed
    checks.add(f"{label}: SCAN_CFG length (path growth when SIB_SCAN opens)", segments["SCAN_CFG"],
               lengths["SCAN_CFG"])
    checks.add(f"{label}: SIB_BIST, SIB_SCAN, SCAN_CFG (test_mode) captured", "010", scan_bits)
    bist_open, _ = scan("bist_open")
    total = sum(segments[r] for r in REGISTERS)
    checks.add(f"{label}: BIST segment length (path growth when SIB_BIST opens)", total, bist_open - scan_open)
    open_length, idle_bits = scan("bist_idle")
    markers = sorted(ones(idle_bits))
    sib_scan = open_length - 1 - segments["SCAN_CFG"]
    checks.add(f"{label}: open path capture, ones at SIB_BIST and SIB_SCAN only", f"[0, {sib_scan}]", markers)
    checks.add(f"{label}: SCAN_CFG (test_mode) captured with both SIBs open", "0",
               idle_bits[sib_scan + 1:] if idle_bits else "missing")

    # Each register's done bit is its bit farthest from tap_tdo, so the done
    # positions of the three registers, with the SIB bits, mark their ends.
    done = {}
    for register in REGISTERS:
        for macro in macros:
            result = bists.get(f"macro{macro['number']}")
            if macro["register"] != register or not result or result["length"] != open_length:
                continue
            new = ones(result["captured"]) - set(markers)
            if new:
                done[register] = max(new)
                break
    previous = 0
    measured = {}
    for register in REGISTERS:
        if register not in done:
            checks.add(f"{label}: {register} reached (done captured)", "yes", "no")
            previous = None
            continue
        checks.add(f"{label}: {register} reached (done captured)", "yes", "yes")
        if previous is not None:
            measured[register] = done[register] - previous
            checks.add(f"{label}: {register} length (between done bits)", segments[register],
                       measured[register])
        previous = done[register]
    if "BIST_CFG" in done:
        checks.add(f"{label}: BIST_CFG ends next to SIB_SCAN", sib_scan - 1, done["BIST_CFG"])

    lengths.update(measured)

    # MACROS
    for macro in macros:
        number, register = macro["number"], macro["register"]
        result = bists.get(f"macro{number}")
        if register not in measured or result is None or result["length"] != open_length:
            checks.add(f"{label}: macro {number} BIST run", "done", "no capture")
            continue
        fail_position = done[register] - (measured[register] - 1) + macro["bit"]
        captured = result["captured"]
        is_done = captured[done[register]] == "1"
        failed = captured[fail_position] == "1"
        others = sorted(ones(captured) - set(markers) - {done[register], fail_position})
        outcome[number] = (is_done, failed)
        expected_fail = fault_macro == number
        checks.add(f"{label}: macro {number} ({macro['instance']}) done, fail",
                   f"1, {int(expected_fail)}", f"{int(is_done)}, {int(failed)}")
        checks.add(f"{label}: macro {number} run sets no other bit", "[]", others)

    result = bists.get("all")
    if result is None or result["length"] != open_length or len(measured) != 3:
        checks.add(f"{label}: run of all ten macros", "done", "no capture")
    else:
        captured = result["captured"]
        dones = "".join(captured[done[r]] for r in REGISTERS)
        fails = ""
        for macro in macros:
            register = macro["register"]
            fails += captured[done[register] - (measured[register] - 1) + macro["bit"]]
        expected_fails = "".join("1" if fault_macro == m["number"] else "0" for m in macros)
        checks.add(f"{label}: all ten at once, done of S2, WALK, CFG", "111", dones)
        checks.add(f"{label}: all ten at once, fail of macros 0 to 9", expected_fails, fails)
        outcome["all"] = (dones, fails)

    # TEST MODE
    for name, value in (("test_mode_read", "1"), ("test_mode_clear", "1"), ("test_mode_cleared", "0")):
        length, bits = scan(name)
        checks.add(f"{label}: SCAN_CFG (test_mode) captured in {name}", value,
                   bits[sib_scan + 1:] if length == open_length else f"length {length}")
    expected_ports = {
        "test_mode": {"tbu_req_ready": "0", "tbu_rsp_valid": "0", "axi_arvalid": "0", "axi_rready": "0", "irq": "0"},
        "after_test_mode": {"tbu_req_ready": "1", "tbu_rsp_valid": "0", "axi_arvalid": "0", "irq": "0"},
        "end": {"tbu_req_ready": "1", "tbu_rsp_valid": "0", "axi_arvalid": "0", "irq": "0"},
    }
    for name, values in expected_ports.items():
        for port, value in values.items():
            checks.add(f"{label}: {port} at {name}", value, ports.get(name, {}).get(port, "missing"))

    length, _ = scan("closed_after_reset")
    checks.add(f"{label}: Test-Logic-Reset closes both SIBs", expect["dr_lengths"]["ijtag_closed"], length)
    return lengths, outcome


# REPORT

def spread(values):
    """Measured values of one segment over the runs, such as '5 in all 11 runs'."""
    groups = {}
    for label, value in values:
        groups.setdefault("not reached" if value is None else str(value), []).append(label)
    if len(groups) == 1:
        return f"{next(iter(groups))} in all {len(values)} runs"
    return "; ".join(f"{value} in {', '.join(labels)}" for value, labels in groups.items())


def run_verdict(checks, label):
    return "FAIL" if any(item.startswith(f"{label}:") for item, _, _, result in checks.rows
                         if result == "MISS") else "PASS"


def write_report(path, header, checks, expect, runs):
    lines = header + ["", "Runs", ""]
    lines.append(f"{'Run':8}  {'Stuck cell':56}  {'Time':>6}  {'Result':6}  Ended")
    for entry in runs:
        cell = "none"
        if entry["macro"] is not None:
            instance = next(m["instance"] for m in expect["macros"] if m["number"] == entry["macro"])
            address, bit, value = entry["cell"]
            cell = f"{instance} cell {address} bit {bit} at {value}"
        lines.append(f"{entry['label']:8}  {cell:56}  {entry['result']['seconds']:>4.0f} s  "
                     f"{run_verdict(checks, entry['label']):6}  {entry['result']['status']}")

    lines += ["", "Segments (length in bits)", ""]
    lines.append(f"{'Segment':10}  {'Expected':8}  {'Measured':40}  Result")
    for name in ["SCAN_CFG", "BIST_CFG", "BIST_WALK", "BIST_S2"]:
        expected = expect["segments"][name]
        found = [(entry["label"], entry["lengths"].get(name)) for entry in runs]
        verdict = "PASS" if all(value == expected for _, value in found) else "FAIL"
        lines.append(f"{name:10}  {expected:<8}  {spread(found):40}  {verdict}")

    lines += ["", "BIST outcome (fail bits of macros 0 to 9)", ""]
    lines.append(f"{'Run':8}  {'Expected':10}  {'One at a time':13}  {'Done':8}  {'All at once':11}  "
                 f"{'Done (S2, WALK, CFG)':20}  Result")
    for entry in runs:
        outcome = entry["outcome"]
        expected = "".join("1" if entry["macro"] == m["number"] else "0" for m in expect["macros"])
        alone = "".join(str(int(outcome[m["number"]][1])) if m["number"] in outcome else "-"
                        for m in expect["macros"])
        done = sum(1 for m in expect["macros"] if outcome.get(m["number"], (False, False))[0])
        together_done, together = outcome.get("all", ("none", "none"))
        verdict = "PASS" if (alone, done, together, together_done) == (expected, 10, expected, "111") else "FAIL"
        lines.append(f"{entry['label']:8}  {expected:10}  {alone:13}  {f'{done} of 10':8}  {together:11}  "
                     f"{together_done:20}  {verdict}")

    lines += ["", "Checks", ""]
    width = max(len(row[0]) for row in checks.rows)
    lines.append(f"{'Check':{width}}  {'Expected':22}  {'Measured':22}  Result")
    for item, expected, measured, result in checks.rows:
        lines.append(f"{item:{width}}  {expected:22}  {measured:22}  {result}")
    lines.append("")
    lines += checks.misses
    verdict = "PASS" if not checks.misses else "FAIL"
    lines.append(f"{verdict}: {len(checks.rows) - len(checks.misses)} checks met, {len(checks.misses)} missed")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return verdict


def macro_list(text):
    numbers = sorted({int(word) for word in text.split(",") if word.strip()})
    unknown = [n for n in numbers if n not in STUCK_CELLS]
    if unknown:
        raise argparse.ArgumentTypeError(f"no stuck cell for macro {unknown[0]}")
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/layout/final.v", help="netlist, or rtl for the RTL of design.json")
    parser.add_argument("--expect", help="expected values (default: tb/ijtag/expected.json under --sources)")
    parser.add_argument("--build", default="build/ijtag", help="folder of the simulated netlist copy")
    parser.add_argument("--out", default="build/ijtag", help="folder of the logs and ijtag.rpt")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench in one call, with the files and plusargs appended")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--macros", type=macro_list, default=sorted(STUCK_CELLS),
                        help="macros to run with a stuck cell, one run each, such as 4,5 (default: all ten)")
    parser.add_argument("--sources", default=ROOT,
                        help="folder with tb/ and design.json, such as a patched copy of the project's sources")
    args = parser.parse_args()
    os.chdir(ROOT)
    if args.expect is None:
        args.expect = os.path.relpath(os.path.join(args.sources, "tb", "ijtag", "expected.json"))

    with open(args.expect) as handle:
        expect = json.load(handle)
    numbers = sorted(m["number"] for m in expect["macros"])
    if numbers != sorted(STUCK_CELLS):
        sys.exit(f"{args.expect} lists macros {numbers}, and the stuck cells are for macros {sorted(STUCK_CELLS)}")
    if args.netlist != "rtl" and not os.path.exists(args.netlist):
        sys.exit(f"netlist {args.netlist} not found")
    files, renamed = sources(args.netlist, args.build, args.sources)
    command = shlex.split(args.simulator) + files
    os.makedirs(args.out, exist_ok=True)

    runs = [{"label": "clean", "macro": None, "cell": None, "plusargs": []}]
    for number in args.macros:
        instance = next(m["instance"] for m in expect["macros"] if m["number"] == number)
        address, bit, value = STUCK_CELLS[number]
        runs.append({"label": f"stuck {number}", "macro": number, "cell": STUCK_CELLS[number],
                     "plusargs": [f"+sram_stuck={instance}", f"+sram_stuck_addr={address}",
                                  f"+sram_stuck_bit={bit}", f"+sram_stuck_value={value}"]})

    started = time.time()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {pool.submit(run, command + entry["plusargs"], entry["label"], args.out, args.timeout): entry
                for entry in runs}
        for job in as_completed(jobs):
            result = jobs[job]["result"] = job.result()
            ended = result["problem"] or f"exit {result['code']} in {result['seconds']:.0f} s"
            print(f"{result['name']} run: {ended}, log {result['log']}", flush=True)
    wall = time.time() - started

    # Checks and armed cells
    checks = Checks()
    for entry in runs:
        entry["lengths"], entry["outcome"] = check_run(entry["result"], expect, checks, entry["label"],
                                                       fault_macro=entry["macro"])
        armed = re.findall(r"^(\S+): cell \d+ bit \d+ stuck at \d$", entry["result"]["output"], re.M)
        if entry["macro"] is None:
            checks.add(f"{entry['label']}: stuck cells armed", 0, len(armed))
            continue
        instance = next(m["instance"] for m in expect["macros"] if m["number"] == entry["macro"])
        address, bit, value = entry["cell"]
        line = f"{instance}: cell {address} bit {bit} stuck at {value}"
        checks.add(f"{entry['label']}: stuck cell armed in the macro model", "yes",
                   "yes" if line in entry["result"]["output"] else "no")
        checks.add(f"{entry['label']}: stuck cells armed", 1, len(armed))

    header = [
        "IJTAG and memory BIST simulation",
        "",
        f"design        {args.netlist}" + (f" ({renamed} LVT and SLVT cell instances on the kit's RVT models)"
                                           if renamed else ""),
        f"expectations  {args.expect}",
        f"simulator     {args.simulator}",
        f"runs          {len(runs)}, {args.jobs} at a time, {wall:.0f} s in all",
    ]
    if os.path.abspath(args.sources) != ROOT:
        header.insert(4, f"bench         {os.path.relpath(os.path.join(args.sources, BENCH[-1]))}")
    report = os.path.join(args.out, "ijtag.rpt")
    verdict = write_report(report, header, checks, expect, runs)
    for line in checks.misses:
        print(line)
    print(f"{verdict}: {len(checks.rows) - len(checks.misses)} checks met, {len(checks.misses)} missed, "
          f"{len(runs)} runs in {wall:.0f} s, report {report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

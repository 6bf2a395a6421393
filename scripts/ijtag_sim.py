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
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x34.v", "tb/ijtag/ijtag_tb.sv"]
REGISTERS = ["BIST_S2", "BIST_WALK", "BIST_CFG"]   # in path order from tap_tdo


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
    log = os.path.join(folder, f"{name}.log")
    started = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = -1
    with open(log, errors="replace") as handle:
        output = handle.read()
    if code == -1:
        output += "\ntimed out\n"
    seconds = time.time() - started
    print(f"{name} run: exit {code} in {seconds:.0f} s, log {log}")
    return {"name": name, "code": code, "output": output, "seconds": seconds, "log": log}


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
                      else f"no (exit {run_result['code']}, {run_result['log']})"):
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
        outcome["all"] = fails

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

def write_report(path, header, checks, expect, results, fault):
    lines = header + ["", "Segments (length in bits, both runs)", ""]
    lines.append(f"{'Segment':10}  {'Expected':8}  {'Clean run':9}  {'Fault run':9}  Result")
    for name in ["SCAN_CFG", "BIST_CFG", "BIST_WALK", "BIST_S2"]:
        expected = expect["segments"][name]
        found = [results[0][0].get(name), results[1][0].get(name)]
        verdict = "PASS" if found == [expected, expected] else "FAIL"
        cells = ["not reached" if n is None else str(n) for n in found]
        lines.append(f"{name:10}  {expected:<8}  {cells[0]:9}  {cells[1]:9}  {verdict}")

    lines += ["", "BIST per macro (done, fail)", ""]
    lines.append(f"{'Macro':5}  {'Instance':32}  {'Register':9}  {'Clean run':10}  {'Fault run':10}  Result")
    clean, faulty = results[0][1], results[1][1]
    for macro in expect["macros"]:
        number = macro["number"]
        cells = []
        for outcome in (clean, faulty):
            cells.append("%d, %d" % outcome[number] if number in outcome else "none")
        expected = ["1, 0", "1, 1" if fault["macro"] == number else "1, 0"]
        verdict = "PASS" if cells == expected else "FAIL"
        lines.append(f"{number:<5}  {macro['instance']:32}  {macro['register']:9}  {cells[0]:10}  {cells[1]:10}  "
                     f"{verdict}")
    expected = ["0" * 10, "".join("1" if fault["macro"] == m["number"] else "0" for m in expect["macros"])]
    cells = [clean.get("all", "none"), faulty.get("all", "none")]
    lines.append(f"{'all':5}  {'fail bits of macros 0 to 9':32}  {'':9}  {cells[0]:10}  {cells[1]:10}  "
                 f"{'PASS' if cells == expected else 'FAIL'}")
    lines.append("")
    lines.append("Fault run: macro %(macro)d, cell %(address)d, bit %(bit)d stuck at %(value)d" % fault)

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/layout/final.v", help="netlist, or rtl for the RTL of design.json")
    parser.add_argument("--expect", help="expected values (default: tb/ijtag/expected.json under --sources)")
    parser.add_argument("--build", default="build/ijtag", help="folder of the simulated netlist copy")
    parser.add_argument("--out", default="build/ijtag", help="folder of the logs and ijtag.rpt")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench in one call, with the files and plusargs appended")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sources", default=ROOT,
                        help="folder with tb/ and design.json, such as a patched copy of the project's sources")
    args = parser.parse_args()
    os.chdir(ROOT)
    if args.expect is None:
        args.expect = os.path.relpath(os.path.join(args.sources, "tb", "ijtag", "expected.json"))

    with open(args.expect) as handle:
        expect = json.load(handle)
    if args.netlist != "rtl" and not os.path.exists(args.netlist):
        sys.exit(f"netlist {args.netlist} not found")
    files, renamed = sources(args.netlist, args.build, args.sources)

    fault = expect["fault"]
    target = next(m for m in expect["macros"] if m["number"] == fault["macro"])
    stuck = [f"+sram_stuck={target['instance']}", f"+sram_stuck_addr={fault['address']}",
             f"+sram_stuck_bit={fault['bit']}", f"+sram_stuck_value={fault['value']}"]
    command = shlex.split(args.simulator) + files
    os.makedirs(args.out, exist_ok=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        clean, faulty = pool.map(lambda job: run(job[1], job[0], args.out, args.timeout),
                                 [("clean", command), ("fault", command + stuck)])

    checks = Checks()
    results = (check_run(clean, expect, checks, "clean"),
               check_run(faulty, expect, checks, "fault", fault_macro=fault["macro"]))
    stuck_line = f"{target['instance']}: cell {fault['address']} bit {fault['bit']} stuck at {fault['value']}"
    checks.add("fault: stuck cell armed in the macro model", "yes", "yes" if stuck_line in faulty["output"] else "no")

    header = [
        "IJTAG and memory BIST simulation",
        "",
        f"design        {args.netlist}" + (f" ({renamed} LVT and SLVT cell instances on the kit's RVT models)"
                                           if renamed else ""),
        f"expectations  {args.expect}",
        f"simulator     {args.simulator}",
        f"run times     clean run {clean['seconds']:.0f} s, fault run {faulty['seconds']:.0f} s (side by side)",
    ]
    if os.path.abspath(args.sources) != ROOT:
        header.insert(4, f"bench         {os.path.relpath(os.path.join(args.sources, BENCH[-1]))}")
    report = os.path.join(args.out, "ijtag.rpt")
    verdict = write_report(report, header, checks, expect, results, fault)
    for line in checks.misses:
        print(line)
    print(f"{verdict}: {len(checks.rows) - len(checks.misses)} checks met, {len(checks.misses)} missed, "
          f"report {report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

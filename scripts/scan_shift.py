#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Folder of the bench, the macro models and the reference model (--sources).
SOURCES = ROOT

CHAINS = 16
GROUPS = 4
TOP = "halong_tcu_scan_tb"
BENCH = ["tb/halong_tcu_tb_memory.sv", "tb/scan/halong_tcu_scan_tb.sv"]
KIT_SUFFIX = "_ASAP7_75t_R"
NETLIST_SUFFIXES = ("L", "SL")

# Exit codes: 1 when the netlist misses a check, 2 when the check could not run.
MISSED = 1
BROKEN = 2


class Broken(Exception):
    pass


def run_logged(command, log, timeout, cores):
    if cores:
        command = ["taskset", "-c", cores] + command
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            code = None
    return code, time.time() - started


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# CHAIN LIST

def read_chains(path):
    with open(path) as handle:
        entries = json.load(handle)
    if not isinstance(entries, list):
        raise Broken(f"{path}: not a list of chains")
    chains = {}
    for entry in entries:
        index = entry.get("chain")
        if not isinstance(index, int) or not 0 <= index < CHAINS or index in chains:
            raise Broken(f"{path}: bad or repeated chain index {index!r}")
        if not isinstance(entry.get("length"), int) or not isinstance(entry.get("flops"), list):
            raise Broken(f"{path}: chain {index} without a length or a list of flops")
        chains[index] = entry
    if len(chains) != CHAINS:
        raise Broken(f"{path}: {len(chains)} chains, expected {CHAINS}")
    return [chains[c] for c in range(CHAINS)]


def list_problems(chain):
    c = chain["chain"]
    problems = []
    if chain.get("group") != c // GROUPS:
        problems.append(f"group {chain.get('group')}")
    if chain.get("clock") != f"scan_clk_{c // GROUPS}":
        problems.append(f"clock {chain.get('clock')}")
    if chain.get("length") != len(chain.get("flops", [])):
        problems.append(f"length {chain.get('length')} for {len(chain.get('flops', []))} flops")
    return problems


# CELL MODELS
# The kit ships its cell models for the R threshold only. The netlist's L and
# SL cells have the same function, so each file is copied with the suffix
# changed. Cells that the bench models itself (the clock gate) are left out.

def bench_modules():
    names = set()
    for path in glob.glob(os.path.join(SOURCES, "tb", "models", "*.v")):
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def cell_library(folder):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))) + [os.path.join(kit, "empty.v")]
    if len(sources) < 6 or not all(os.path.exists(path) for path in sources):
        raise Broken(f"kit cell models not found in {kit}")
    own = bench_modules()
    os.makedirs(folder, exist_ok=True)
    written = []
    defined = set()
    for suffix in NETLIST_SUFFIXES:
        path = os.path.join(folder, f"asap7_cells_{suffix}.v")
        parts = []
        for source in sources:
            with open(source) as handle:
                text = handle.read().replace(KIT_SUFFIX, f"_ASAP7_75t_{suffix}")
            for name in own:
                text = re.sub(rf"^\s*module\s+{re.escape(name)}\b.*?^\s*endmodule\b", "", text, flags=re.M | re.S)
            parts.append(text)
        text = "\n".join(parts)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        with open(path, "w") as handle:
            handle.write(text)
        written.append(path)
    return written, defined | own


def netlist_masters(path):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                masters.add(match.group(1))
    return masters


# NETLIST EDIT

def instance_name(flop):
    """The odb name of a flop as written in the netlist."""
    name = flop.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def swap_shift_inputs(text, chains, swap):
    chain = chains[swap["chain"]]
    first, second = swap["flop_index"]
    names = [instance_name(chain["flops"][index]) for index in (first, second)]
    spans = []
    for name in names:
        start = text.find(" " + name + " (")
        if start < 0:
            raise Broken(f"instance {name.strip()} of chain {swap['chain']} not in the netlist")
        end = text.index(";", start)
        pin = re.search(r"\.SI\(([^)]*)\)", text[start:end])
        if not pin:
            raise Broken(f"instance {name.strip()} has no SI pin")
        spans.append((start + pin.start(1), start + pin.end(1), pin.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = spans
    if a_start > b_start:
        (a_start, a_end, a_net), (b_start, b_end, b_net) = (b_start, b_end, b_net), (a_start, a_end, a_net)
    return text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:], (a_net, b_net)


def edited_netlist(source, edit_path, chains, folder):
    with open(edit_path) as handle:
        edit = json.load(handle)
    with open(source) as handle:
        text = handle.read()
    notes = []
    for swap in edit.get("swap_shift_inputs", []):
        text, nets = swap_shift_inputs(text, chains, swap)
        notes.append(f"chain {swap['chain']}: shift inputs of flops {swap['flop_index'][0]} and "
                     f"{swap['flop_index'][1]} exchanged ({nets[0]}, {nets[1]})")
    if not notes:
        raise Broken(f"{edit_path}: no edit")
    path = os.path.join(folder, "netlist.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, notes


# FIRST TRANSLATION
# One stream, one context and one 4 KB page, through both stages, with the
# response given by the reference model.

def first_translation(seed):
    sc = sn.Scenario("scan_first", "first translation after test mode")
    env = gc.Env(sc, seed, log2size=4)
    machine = env.machine(0x35)
    space = env.space(machine, 0x7A)
    stream = env.stream(machine)
    stream.set_cd(0, space, mair=gc.MAIR)
    mappings = gc.map_pages(env, space, 1, generous=True)
    sc.start()
    env.program()
    gc.random_request(sc, env, gc.Context(stream, None, space, mappings), generous=True)
    sc.idle()
    sc.finish()

    records = []
    for word in sorted(sc.versions):
        start, data, _ = sc.versions[word][0]
        if start == -1:
            records.append((1 << 192) | (word << 128) | data)
    request = None
    for op in sc.ops:
        if op.code == sn.OP_AHB:
            if not op.arg32 & (1 << 15):
                raise Broken("the first translation reads a register")
            records.append((2 << 192) | ((op.data & 0xFFFFFFFF) << 12) | (op.arg32 & 0xFFF))
        elif op.code == sn.OP_MEMW:
            word, data = op.data & ((1 << 44) - 1), op.data >> 44
            records.append((1 << 192) | (word << 128) | data)
        elif op.code == sn.OP_REQ:
            if op.flags & sn.REQ_ALT or op.first.fault != hm.NONE:
                raise Broken(f"first translation gives {op.first.describe()}, not one clean answer")
            request = op
            records.append((3 << 192) | (op.request.encode() << 80) | op.first.encode())
            for word in op.reads:
                records.append((4 << 192) | word)
        elif op.code not in (sn.OP_IDLE, sn.OP_END):
            raise Broken(f"first translation holds operation {op.code:#x}")
    if request is None:
        raise Broken("first translation holds no request")
    return records, request


# SIMULATION

def build(args, folder, netlist, cells):
    obj = os.path.join(folder, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    models = sorted(glob.glob(os.path.join(SOURCES, "tb", "models", "*.v")))
    bench = [os.path.relpath(os.path.join(SOURCES, name)) for name in BENCH]
    # The routed netlist gives one flat model of some 200 MB of C++. On three
    # cores it compiled in 19 minutes at -Os and in 8 at -O1, with twelve
    # output groups, and simulated at the same speed.
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--output-groups", str(4 * args.jobs),
               "-MAKEFLAGS", f"OPT_FAST={args.opt} OPT_SLOW=-O0", "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TOP, "-Mdir", obj, "-o", TOP] + cells + models + [netlist] + bench
    code, seconds = run_logged(command, os.path.join(folder, "build.log"), args.build_timeout, args.cores)
    binary = os.path.join(obj, TOP)
    if code != 0 or not os.path.exists(binary):
        raise Broken(f"build failed (exit {code}), see {os.path.join(folder, 'build.log')}")
    return binary, seconds


def simulate(args, folder, binary, chains_file, case_file):
    command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", f"+chains={chains_file}",
               f"+case={case_file}", f"+patterns={args.patterns}", f"+pattern_seed={args.seed:08x}"]
    if args.stop_functional_clocks:
        command.append("+stop_functional_clocks")
    log = os.path.join(folder, "sim.log")
    code, seconds = run_logged(command, log, args.sim_timeout, args.cores)
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle][1:]
    return code, seconds, lines


# RESULTS

CHAIN_LINE = re.compile(r"CHAIN (\d+) listed (\d+) flush_one (-?\d+) flush_zero (-?\d+) out_zero ([01]) out_one ([01]) "
                        r"toggles (\d+) (\d+) shifts (\d+) compared (\d+) misses (\d+) first_miss (-?\d+)$")
SHIFT_LINE = re.compile(r"SHIFT cycles (\d+) patterns (\d+) pattern_length (\d+) group_cycles (\d+) flush_length (\d+) "
                        r"scan_period_ns ([\d.]+) functional_clocks ([01]) sim_us ([\d.]+)$")
HOLD_LINE = re.compile(r"HOLD samples (\d+) misses (\d+)$")
EXIT_LINE = re.compile(r"EXIT held ([01]{5}) reset_samples (\d+) reset_misses (\d+) irq_high_fab_cycles (\d+)$")
QUIET_LINE = re.compile(r"QUIET cycles (\d+) misses (\d+)$")
TAP_LINE = re.compile(r"TAP test_mode ([01]) captured ([01x])$")
TRANSLATION_LINE = re.compile(r"TRANSLATION request ([0-9a-f]+) expected ([0-9a-f]+) response ([0-9a-fx]+) "
                              r"sweep_cycles (\d+) latency_cycles (\d+) reads (\d+) unexpected_reads (\d+) "
                              r"walkers (\d+)$")
IRQ_LINE = re.compile(r"IRQ after_exit_misses (\d+)$")


def parse(lines):
    found = {"chains": {}, "fails": [], "tap": []}
    for line in lines:
        if not line.strip() or line.startswith("- "):
            continue
        if (line.startswith("SCAN FAIL") and " ns: " in line) or line.startswith("BENCH FAIL"):
            found["fails"].append(line)
            continue
        match = CHAIN_LINE.match(line)
        if match:
            values = [int(v) for v in match.groups()]
            found["chains"][values[0]] = dict(zip(
                ("chain", "listed", "flush_one", "flush_zero", "out_zero", "out_one", "toggles_one",
                 "toggles_zero", "shifts", "compared", "misses", "first_miss"), values))
            continue
        for key, pattern in (("shift", SHIFT_LINE), ("hold", HOLD_LINE), ("exit", EXIT_LINE), ("quiet", QUIET_LINE),
                             ("translation", TRANSLATION_LINE), ("irq", IRQ_LINE)):
            match = pattern.match(line)
            if match:
                found[key] = match.groups()
                break
        else:
            match = TAP_LINE.match(line)
            if match:
                found["tap"].append(match.groups())
            elif line in ("SCAN PASS",) or re.fullmatch(r"SCAN FAIL \d+ errors", line):
                found["verdict"] = line
            else:
                found.setdefault("unparsed", []).append(line)
    return found


def chain_verdict(chain, result, plan):
    if result is None:
        return ["no result line"]
    listed = chain["length"]
    misses = list_problems(chain)
    if result["listed"] != listed:
        misses.append(f"bench used length {result['listed']}")
    if result["flush_one"] != listed or result["flush_zero"] != listed:
        misses.append(f"flush measured {result['flush_one']}/{result['flush_zero']}")
    if result["out_zero"] != listed % 2 or result["out_one"] != 1 - listed % 2:
        misses.append(f"flushed output {result['out_zero']}/{result['out_one']} for {listed} inverting stages")
    if result["toggles_one"] != 1 or result["toggles_zero"] != 1:
        misses.append(f"{result['toggles_one']}/{result['toggles_zero']} output changes in a flush")
    if plan is None:
        misses.append("no shift summary")
    elif result["shifts"] != plan["shifts"] or result["compared"] != plan["cycles"]:
        misses.append(f"{result['shifts']} shifts and {result['compared']} bits compared, expected "
                      f"{plan['shifts']} and {plan['cycles']}")
    if result["misses"]:
        misses.append(f"{result['misses']} pattern bits wrong, first at scan cycle {result['first_miss']}")
    return misses


def shift_plan(found, chains):
    shift = found.get("shift")
    if not shift:
        return None
    patterns, length, group_cycles = (int(v) for v in shift[1:4])
    if length != max(chain["length"] for chain in chains):
        return None
    return {"shifts": (patterns + 1) * length + group_cycles, "cycles": (patterns + 1) * length + 4 * group_cycles}


def report(path, context, chains, found, checks, figures):
    width = 11
    lines = ["Scan shift simulation", "", f"netlist      {context['netlist']}",
             f"chain list   {context['chains']}"]
    for note in context.get("edits", []):
        lines.append(f"edit         {note}")
    if "sources" in context:
        lines.append(f"sources      {context['sources']}")
    lines += [f"simulator    Verilator, {context['simulator']}", f"cell models  {context['cells']}",
              f"seed         {context['seed']}", ""]
    header = (f"{'chain':>5} {'group':>5} {'clock':<{width}} {'listed':>6} {'flush 1':>7} {'flush 0':>7} "
              f"{'out 0/1':>7} {'shifts':>6} {'bits':>6} {'wrong':>6}  result")
    lines += [header, "-" * len(header)]
    for chain in chains:
        c = chain["chain"]
        result = found["chains"].get(c)
        misses = chain_verdict(chain, result, shift_plan(found, chains))
        checks.append((f"chain {c}", not misses, "; ".join(misses)))
        if result:
            lines.append(f"{c:>5} {str(chain.get('group')):>5} {str(chain.get('clock')):<{width}} {chain['length']:>6} "
                         f"{result['flush_one']:>7} {result['flush_zero']:>7} "
                         f"{str(result['out_zero']) + '/' + str(result['out_one']):>7} {result['shifts']:>6} "
                         f"{result['compared']:>6} "
                         f"{result['misses']:>6}  {'PASS' if not misses else 'MISS'}")
        else:
            lines.append(f"{c:>5} {str(chain.get('group')):>5} {str(chain.get('clock')):<{width}} {chain['length']:>6} "
                         f"{'-':>7} {'-':>7} {'-':>7} {'-':>6} {'-':>6} {'-':>6}  MISS")
    lines.append("")
    lines += [f"{name:<28} {value}" for name, value in figures]
    lines += ["", "Checks", ""]
    for name, ok, note in checks:
        lines.append(f"{'PASS' if ok else 'MISS'}  {name}{': ' + note if note else ''}")
    for line in found.get("fails", [])[:20]:
        lines.append(f"bench: {line}")
    failed = sum(1 for _, ok, _ in checks if not ok)
    lines += ["", f"{len(checks) - failed} passed, {failed} failed", "FAIL" if failed else "PASS"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return failed


def describe_request(r):
    return (f"sid {r.sid:#x} ssid {r.ssid:#x}/{r.ssid_valid} va {r.va:#x} tag {r.tag} "
            f"w{r.write} x{r.exec} p{r.priv}")


def evaluate(found, code, request, timing):
    checks = []
    figures = []
    shift = found.get("shift")
    if shift:
        cycles, patterns, length, group_cycles, flush, period, functional, sim_us = shift
        figures += [("shift cycles", cycles), ("patterns", f"{patterns} of {length} bits, then one unload"),
                    ("single-group shifts", f"{group_cycles} cycles for each scan clock alone"),
                    ("flush length", f"{flush} cycles each of 0, 1 and 0"), ("scan clock period", f"{period} ns"),
                    ("functional clocks in shift", "running" if functional == "1" else "stopped"),
                    ("shift simulated", f"{sim_us} us")]
    checks.append(("shift summary", shift is not None, "" if shift else "no SHIFT line"))

    hold = found.get("hold")
    checks.append(("outputs held at 0 in test mode", bool(hold) and int(hold[1]) == 0 and int(hold[0]) > 0,
                   f"{hold[1]} of {hold[0]} samples not 0" if hold else "no HOLD line"))
    if hold:
        figures.append(("test-mode output samples", hold[0]))

    taps = found["tap"]
    checks.append(("test_mode set and cleared through the TAP", taps == [("1", "1"), ("0", "0")],
                   f"captured {taps}"))

    exit_ = found.get("exit")
    checks.append(("outputs 0 at the end of the shift", bool(exit_) and exit_[0] == "00000",
                   f"ready, rsp_valid, arvalid, rready, irq {exit_[0]}" if exit_ else "no EXIT line"))
    checks.append(("port outputs 0 while the resets clear test_mode",
                   bool(exit_) and int(exit_[2]) == 0 and int(exit_[1]) > 0,
                   f"{exit_[2]} of {exit_[1]} core_clk samples not 0" if exit_ else "no EXIT line"))
    if exit_:
        figures.append(("irq high in the exit window", f"{exit_[3]} fab_clk edges (resets asserted, test_mode 0)"))

    quiet = found.get("quiet")
    checks.append(("no response or read from the exit to the first request",
                   bool(quiet) and int(quiet[1]) == 0 and int(quiet[0]) > 0,
                   f"{quiet[1]} of {quiet[0]} core_clk cycles" if quiet else "no QUIET line"))

    translation = found.get("translation")
    if translation:
        payload, expected, response, sweep, latency, reads, unexpected, walkers = translation
        figures += [("request", f"{payload} ({describe_request(request.request)})"),
                    ("expected response", f"{expected} ({request.first.describe()})"),
                    ("response", response), ("sweep after reset", f"{sweep} core_clk cycles"),
                    ("translation latency", f"{latency} core_clk cycles, {reads} reads"), ("walkers", walkers)]
        ok = (response == expected and int(expected, 16) == request.first.encode()
              and int(payload, 16) == request.request.encode() and int(unexpected) == 0 and int(reads) > 0)
        checks.append(("first translation", ok, "" if ok else f"response {response}, expected {expected}"))
    else:
        checks.append(("first translation", False, "no TRANSLATION line"))

    irq = found.get("irq")
    checks.append(("irq 0 after the exit", bool(irq) and int(irq[0]) == 0,
                   f"{irq[0]} fab_clk edges high" if irq else "no IRQ line"))

    fails = found.get("fails", [])
    checks.append(("bench errors", not fails, f"{len(fails)} lines, first: {fails[0]}" if fails else ""))
    verdict = found.get("verdict")
    checks.append(("simulation ended", code == 0 and verdict == "SCAN PASS",
                   f"exit {code}, {verdict or 'no verdict line'}" if not (code == 0 and verdict == "SCAN PASS") else ""))
    unparsed = found.get("unparsed", [])
    checks.append(("every line understood", not unparsed, f"{len(unparsed)} lines, first: {unparsed[0]}" if unparsed else ""))
    figures += [("build time", f"{timing['build']:.0f} s"), ("simulation time", f"{timing['sim']:.0f} s")]
    return checks, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", default=os.path.join("build", "layout", "scan_chains.json"))
    parser.add_argument("--out", default=os.path.join("build", "scan"))
    parser.add_argument("--edit", help="netlist edit of a bad case, applied to a copy")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cores", default="8-10", help="taskset core list, empty for none")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--opt", default="-O1", help="C++ optimization of the model")
    parser.add_argument("--stop-functional-clocks", action="store_true",
                        help="stop core_clk and fab_clk while the chains shift")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--sim-timeout", type=int, default=3600)
    parser.add_argument("--sources", default=ROOT,
                        help="folder with tb/ and model/, such as a patched copy of the project's sources")
    args = parser.parse_args()
    os.chdir(ROOT)

    global SOURCES, gc, hm, sn
    SOURCES = os.path.abspath(args.sources)
    sys.path.insert(0, os.path.join(SOURCES, "model"))
    import gen_cases as gc
    import halong_model as hm
    import scenario as sn

    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)
    rpt = os.path.join(folder, "scan_shift.rpt")
    if os.path.exists(rpt):
        os.remove(rpt)

    try:
        for path in (args.netlist, args.chains):
            if not os.path.exists(path):
                raise Broken(f"{path} not found")
        chains = read_chains(args.chains)
        context = {"netlist": f"{args.netlist} (sha1 {sha1(args.netlist)})", "chains": args.chains, "seed": args.seed}
        if SOURCES != ROOT:
            context["sources"] = args.sources
        netlist = os.path.abspath(args.netlist)
        if args.edit:
            netlist, context["edits"] = edited_netlist(netlist, args.edit, chains, folder)
        cells, defined = cell_library(os.path.join(folder, "cells"))
        missing = sorted(netlist_masters(netlist) - defined - {"halong_tcu"})
        if missing:
            raise Broken(f"no model for {', '.join(missing[:8])}")
        context["cells"] = "kit models (R renamed to L and SL) and tb/models"
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        context["simulator"] = version.split(" rev")[0]

        chains_file = os.path.join(folder, "chains.hex")
        with open(chains_file, "w") as handle:
            handle.write("".join(f"{chain['length']:08x}\n" for chain in chains))
        records, request = first_translation(args.seed)
        case_file = os.path.join(folder, "first_translation.hex")
        with open(case_file, "w") as handle:
            handle.write("".join(f"{record:050x}\n" for record in records))

        print(f"building {netlist} in {folder}", flush=True)
        binary, build_seconds = build(args, folder, netlist, cells)
        print(f"built in {build_seconds:.0f} s, simulating", flush=True)
        code, sim_seconds, lines = simulate(args, folder, binary, chains_file, case_file)
        if code is None:
            raise Broken(f"simulation timed out after {args.sim_timeout} s")
    except (Broken, OSError, json.JSONDecodeError, KeyError) as error:
        with open(rpt, "w") as handle:
            handle.write(f"Scan shift simulation\n\nnot run: {error}\nFAIL\n")
        print(f"scan shift could not run: {error}")
        return BROKEN

    found = parse(lines)
    checks, figures = evaluate(found, code, request, {"build": build_seconds, "sim": sim_seconds})
    failed = report(rpt, context, chains, found, checks, figures)
    with open(rpt) as handle:
        print(handle.read(), end="")
    if code != 0 or "verdict" not in found or len(found["chains"]) != CHAINS or found.get("unparsed"):
        print(f"scan shift simulation incomplete, see {os.path.join(folder, 'sim.log')}")
        return BROKEN
    return MISSED if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(BROKEN)

#!/usr/bin/env python3
"""Scan chain links of a DEF that join flops on different clock leaf nets, with the chains traced against their list."""

import argparse
import json
import re
import sys
from collections import Counter

from layout_metrics import HOLD_NAME, LEFS, Design, Failure, read_lefs, read_nets, unescape

# Cells that a shift path may pass between two flops: the hold and repair
# buffers, the inverter pairs of the repair, and the AND gates with scan_en at
# the scan input and the domain crossing. Each has one data input, A.
PASS_MASTER = re.compile(r"^(BUF|HB|AND2x|INVx|CKINV)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SHIFT_OUTPUT = "QN"


def trace_back(net, pin_net, drivers, component_master, flops):
    """The flop or port at the head of the shift path that ends on net, and the cells passed."""
    passed = []
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, passed, f"{net} has no driver"
        inst, pin = driver
        if inst == "PIN":
            return ("PIN", pin), passed, None
        if inst in flops:
            if pin != SHIFT_OUTPUT:
                return None, passed, f"{net} is driven by {inst}/{pin}, not {SHIFT_OUTPUT}"
            return inst, passed, None
        if not PASS_MASTER.match(component_master[inst]):
            return None, passed, f"{net} is driven by {inst} ({component_master[inst]}), no buffer or scan gate"
        passed.append(inst)
        net = pin_net.get((inst, "A"))
        if net is None:
            return None, passed, f"{inst}/A is unconnected"
    return None, passed, f"no head found within 64 cells before {net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--chains", required=True, help="chain list of the layout (scan_chains.json)")
    parser.add_argument("--lef", nargs="+", default=LEFS, help="cell and macro LEFs")
    parser.add_argument("--out", help="report file, written as well as printed")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = Design(args.def_file)
        nets = read_nets(args.def_file)
        try:
            with open(args.chains) as handle:
                chains = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure(f"cannot read the scan chains {args.chains}: {error}")
        if not isinstance(chains, list) or not chains:
            raise Failure(f"{args.chains}: no chains")

        component_master = {name: master for name, master, _ in design.components}
        pin_net = {}
        drivers = {}
        for net, entry in nets.items():
            for inst, pin in entry["pins"]:
                pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if pin.startswith("scan_in"):
                        drivers[net] = (inst, pin)
                    continue
                if inst not in component_master:
                    raise Failure(f"{args.def_file}: net {net} names {inst}, which is no component")
                cell = masters.get(component_master[inst])
                if cell is None:
                    raise Failure(f"{args.def_file}: no LEF for {component_master[inst]}")
                if cell.pins.get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)

        flops = {}
        for chain in chains:
            for flop in chain["flops"]:
                name = unescape(flop)
                if name in flops:
                    raise Failure(f"{args.chains}: {name} on chains {flops[name]} and {chain['chain']}")
                if name not in component_master:
                    raise Failure(f"{args.chains}: {name} of chain {chain['chain']} is not in {args.def_file}")
                flops[name] = chain["chain"]
    except Failure as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2

    faults = []
    rows = []
    totals = Counter()
    for chain in sorted(chains, key=lambda c: c["chain"]):
        index = chain["chain"]
        names = [unescape(flop) for flop in chain["flops"]]
        if chain.get("length") != len(names):
            faults.append(f"chain {index}: length {chain.get('length')} for {len(names)} flops")

        leaves = [pin_net.get((flop, "CLK")) for flop in names]
        if None in leaves:
            faults.append(f"chain {index}: {names[leaves.index(None)]}/CLK is unconnected")

        # Shift path into each flop, and from the last one to scan_out.
        heads = [("PIN", f"scan_in[{index}]")] + names
        flips = 0
        for position, flop in enumerate(names + [("PIN", f"scan_out[{index}]")]):
            if isinstance(flop, tuple):
                net = pin_net.get(flop)
                where = f"scan_out[{index}]"
            else:
                net = pin_net.get((flop, "SI"))
                where = f"{flop}/SI"
            if net is None:
                faults.append(f"chain {index}: {where} is unconnected")
                continue
            head, passed, problem = trace_back(net, pin_net, drivers, component_master, flops)
            if problem:
                faults.append(f"chain {index}: {where}: {problem}")
            elif head != heads[position]:
                shown = head[1] if isinstance(head, tuple) else head
                expected = heads[position][1] if isinstance(heads[position], tuple) else heads[position]
                faults.append(f"chain {index}: {where} shifts from {shown}, the list gives {expected}")
            totals["passed"] += len(passed)
            inverters = sum(1 for inst in passed if INVERTER.match(component_master[inst]))
            totals["inverters"] += inverters
            flips += inverters
            if 0 < position < len(names):
                kind = "cross" if leaves[position - 1] != leaves[position] else "same"
                hold = sum(1 for inst in passed if HOLD_NAME.match(inst))
                totals[f"hold_{kind}"] += hold
                totals[f"padded_{kind}"] += 1 if hold else 0

        # Every flop shifts from QN, so the list's length gives the polarity.
        if flips % 2:
            faults.append(f"chain {index}: {flips} inverters on the shift paths, so its polarity is not the one "
                          f"that its length gives")

        cross = sum(1 for a, b in zip(leaves, leaves[1:]) if a != b)
        rows.append((index, chain.get("group"), len(names), len(set(leaves)), cross))
        totals["links"] += max(len(names) - 1, 0)
        totals["cross"] += cross

    lines = [f"Scan links, {args.def_file}", f"chain list {args.chains}", "",
             f"{'chain':>5} {'group':>5} {'flops':>6} {'leaves':>6} {'cross-leaf links':>17}"]
    lines += [f"{c:>5} {str(g):>5} {n:>6} {leaves:>6} {cross:>17}" for c, g, n, leaves, cross in rows]
    lengths = [n for _, _, n, _, _ in rows]
    lines += ["", f"chains {len(rows)}, flops {sum(lengths)}, lengths {min(lengths)} to {max(lengths)}",
              f"links {totals['links']}, cross-leaf links {totals['cross']}",
              f"cells passed on the shift paths {totals['passed']}, of which inverters {totals['inverters']}",
              f"hold buffers between flops {totals['hold_cross'] + totals['hold_same']}: {totals['hold_cross']} on "
              f"{totals['padded_cross']} cross-leaf links, {totals['hold_same']} on {totals['padded_same']} same-leaf links",
              "", f"faults: {len(faults)}"]
    lines += [f"  {fault}" for fault in faults[:100]]
    if len(faults) > 100:
        lines.append(f"  ... and {len(faults) - 100} more")
    lines.append(f"result: {'PASS' if not faults else 'MISS'} (the traced chains against the list)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
